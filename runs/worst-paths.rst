Worst paths of the top before the IR ECO (run 15)
=================================================

``make top-paths`` lists the top's worst setup paths at SS and hold paths at
FF on the final database of run 15, with extracted wires and the slices'
timing views, sorted into groups by their start and end. The cell column
holds every cell arc from the launching clock pin (or input port) to the
end, the slice's own clock-to-output included; the wire column holds every
net arc. The clock network ahead of the launching pin is left out.

.. code-block:: text

   Ten worst setup at SS, and the worst of each group (ps)
   group                          slack    cell    wire  path
   request                         22.6   340.1    14.6  req_valid -> u_request.used[5]
   request                         25.6   339.6    14.7  req_valid -> u_request.req_ready
   request                         38.6   324.2    14.3  req_valid -> u_request.used[3]
   crossbar back                   40.6   563.9    48.4  u_receive.xr_valid_q[5] -> g_slot[4] control gate
   window                          42.1   741.4    14.6  g_slot[21].cross_request[5] -> g_dispatch[5].cross_picked_kind[3]
   window                          43.3   734.8    16.9  g_slot[36].cross_request[3] -> g_dispatch[3].cross_picked_kind[3]
   crossbar back                   45.4   551.1    57.2  u_receive.xr_valid_q[7] -> g_slot[9] control gate
   merge and result                49.8   219.4     8.6  res_ready -> u_result.res_valid
   dispatch and crossbar out       50.8   681.4    70.1  g_dispatch[6].field_picked_slot[7] -> g_dispatch[6].fq_data[23]
   request                         51.3   311.2    14.5  req_valid -> u_request.used[4]
   register port                  683.0   168.5     0.5  u_reg_port.port_write_data[5] -> u_reg_core.command_data[5]
   crossbar into a slice          149.9   371.3    81.9  g_dispatch[5].fq_data[19] -> u_slice5
   crossbar from a slice          209.2   685.6    98.1  u_slice7 -> u_receive.xr_valid_q[7]

   Ten worst hold at FF, and the worst of each group (ps)
   register port                    7.8    28.3     0.1  reg_wdata[31] -> u_reg_port.port_write_data[31]
   (seven more reg_wdata bits, 8.0 to 9.4)
   request                          9.2    26.8     0.1  u_request.allocate_source[13] -> u_request.allocate_tag[7]
   crossbar back                   11.2    27.3     0.2  u_receive.cross_rpf_iif[47] -> u_receive.cross_rpf_iif[44]
   window                          11.7    30.6     0.1  g_slot[4].cross_request[22] -> g_slot[4].cross_request[20]
   merge and result                14.1    36.1     0.1  u_result.held[21] -> u_result.skid[30]
   dispatch and crossbar out       14.6    37.4     0.1  g_dispatch[0].fq_slot[3] -> g_dispatch[2].fq_slot[2]
   crossbar into a slice           29.2    63.7     0.6  g_dispatch[0].fq_slot[5] -> u_slice0
   crossbar from a slice           36.1   195.7     7.7  u_slice2 -> u_receive.cross_rpf_iif[24]

The worst setup paths are cell-bound and lie inside the corner: the request
port's acceptance logic behind the 356 ps input budget, the window's pick
of a slot for a dispatcher, and the receive stage's write into a slot. The
crossbar's paths along the arms keep 150 ps (into a slice) and 209 ps (out
of a slice) at SS, and only 15 to 20% of their delay is wire, so no
corridor or channel needs new repeaters, layers or pin places. The worst
hold paths are the register port's data inputs with a zero input delay, one
cell from the port to the flop, which repair leaves at the 5 ps margin plus
its rounding.

The IR ECO of the top changes only M9 and the vias from M8 to M9, which
carry no signal, so it cannot move a signal path by more than the coupling
of the new stripes to M7 wires below them. Its sign-off configuration
allows it 7.6 ps of setup (at least 15 ps must remain, against 22.6 ps
here) and about 3 ps of hold (at least 5 ps must remain). The slice's ECO
moves the three SRAM clock drivers by up to 5.7 um, and its configuration
allows it 10 ps of setup and 3 ps of hold.
