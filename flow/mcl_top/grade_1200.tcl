# REPAIR
# Five percent of the shorter period is kept in hand, as at 888 ps.
set setup_margin 42

# At 833 ps the window's pick of a slot for a dispatcher missed by 80 ps at
# placement with RVT and LVT cells alone, so the placement's repair may also
# swap the cells of failing paths to SLVT.
set setup_moves "unbuffer,sizeup,swap,vt_swap,buffer,clone,split"

# CLOCK TREE
# SLVT buffers in the registers' trees, the arm trunks and the delay line
# shorten the insertion from 644 to 512 ps at SS, which takes 55 ps of OCV
# off the worst paths at the tree stage, and keep the registers within
# 34 ps of the slices at both corners before the route stage's trim
# (runs/grade-clock.rst).
set tree_root_buffer BUFx12_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set trunk_buffers {
  root BUFx24_ASAP7_75t_SL
  split BUFx24_ASAP7_75t_SL
  arm BUFx16f_ASAP7_75t_SL
  leaf BUFx8_ASAP7_75t_SL
  stage BUFx4_ASAP7_75t_SL
  loop BUFx24_ASAP7_75t_SL
}

# IR ECO
# The virus power rises with the clock, and VDD, which the ECO of release
# 1.0 left at 1.71%, comes near the top's share. Its stripes are widened
# like VSS's, toward the west, into the same gap between two columns.
set eco_rails {VSS east VDD west}

# After the wider stripes the worst VSS point stays at the north end of
# u_slice3 (1.80%), whose west half drains along the x 24-46 um stripes to
# the feed at y 475 um, 50 um south, or along the 1.6 um M8 straps to the
# feed at x 76 um, y 525 um. North of the y 475 um bump row the ECO adds
# M8 bars beside each VSS strap, from the west column's stripes to the
# east column's, which join the stripes of the three columns to their
# nearest feed points (doc/plan.rst, Power and IR drop at the grade).
set eco_bars {VSS {24.0 470.0 146.0 574.02} 1.8}
