# REPAIR
# Five percent of the shorter period is kept in hand, as at 888 ps.
set setup_margin 42

# At 833 ps the window's pick of a slot for a dispatcher missed by 80 ps at
# placement with RVT and LVT cells alone, so the placement's repair may also
# swap the cells of failing paths to SLVT.
set setup_moves "unbuffer,sizeup,swap,vt_swap,buffer,clone,split"
