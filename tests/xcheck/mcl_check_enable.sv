// End-of-run report of whether a unit's reset-gated checks were enabled.
module mcl_check_enable #(
  parameter string UNIT = ""
) (
  input logic reset_seen
);

  final begin
    $display("check enable: %s %m %b", UNIT, reset_seen);
    if (reset_seen !== 1'b1) $error("checks of %s never enabled", UNIT);
  end

endmodule

// TOP UNITS
bind mcl_lookup_credit mcl_check_enable #(.UNIT("mcl_lookup_credit")) u_check_enable (.reset_seen(reset_seen));
bind mcl_lookup_request mcl_check_enable #(.UNIT("mcl_lookup_request")) u_check_enable (.reset_seen(reset_seen));
bind mcl_lookup_result mcl_check_enable #(.UNIT("mcl_lookup_result")) u_check_enable (.reset_seen(reset_seen));
bind mcl_lookup_slot mcl_check_enable #(.UNIT("mcl_lookup_slot")) u_check_enable (.reset_seen(reset_seen));
bind mcl_lookup_window mcl_check_enable #(.UNIT("mcl_lookup_window")) u_check_enable (.reset_seen(reset_seen));
bind mcl_reg_core mcl_check_enable #(.UNIT("mcl_reg_core")) u_check_enable (.reset_seen(reset_seen));
bind mcl_reg_port mcl_check_enable #(.UNIT("mcl_reg_port")) u_check_enable (.reset_seen(reset_seen));

// SLICE UNITS
bind mcl_slice mcl_check_enable #(.UNIT("mcl_slice")) u_check_enable (.reset_seen(reset_seen));
bind mcl_slice_credit mcl_check_enable #(.UNIT("mcl_slice_credit")) u_check_enable (.reset_seen(reset_seen));
bind mcl_slice_over_port mcl_check_enable #(.UNIT("mcl_slice_over_port")) u_check_enable (.reset_seen(reset_seen));
bind mcl_slice_queue mcl_check_enable #(.UNIT("mcl_slice_queue")) u_check_enable (.reset_seen(reset_seen));
bind mcl_slice_table mcl_check_enable #(.UNIT("mcl_slice_table")) u_check_enable (.reset_seen(reset_seen));
bind mcl_slice_walker mcl_check_enable #(.UNIT("mcl_slice_walker")) u_check_enable (.reset_seen(reset_seen));
