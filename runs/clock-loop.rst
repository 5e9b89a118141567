Top clock: a wire loop in the registers' delay line (run 15)
===========================================================

Run 14 left the top's registers 42.8 ps early against the slices' own
arrival at FF in the flat check (23.0 ps at SS), against the plan's 30 ps,
and flat timing missed output hold at ``res_*`` by 6.4 ps at FF. We traced
the clock of run 14's final top to one slice pin and to a sample of the
top's registers at both corners, splitting each path into the delay of its
cells and of its wires:

.. code-block:: text

   path                          SS cells  SS wire  FF cells  FF wire
   port to u_slice0/clk              327      109       169       99
   u_slice0's own tree (view)        228        -       120        -
   port to a top register            620       63       309       56

Wire delay is the same at both corners, and cell delay at SS is 1.9 to 2.0
times that at FF. The slices' arrival (pin plus tree) therefore scales by
1.75 between the corners and the registers' by 1.9, so a delay line of
cells, which the tree stage sized to meet the slices at SS, comes about
33 ps early at FF. For the registers to track the slices at both corners,
their path needs about 50 ps more wire delay and about 35 ps less cell
delay at FF.

The fix puts a wire loop into the delay line: a BUFx24 at the clock port
drives a long wire to a far point of the corner, and a second BUFx24 drives
it back to the stock root. Driven that strongly, the loop's delay is mostly
the wire's own. The tree stage searches cell stages (0 to 6) and loop
lengths (0 to 400 um) on placement estimates and keeps the pair whose worst
register lies closest to the slices' arrival. On estimates a 300 um loop
with no cell stages placed the registers at -5.7 ps (SS) and -15.3 ps (FF)
from the slices, where the old line of five BUFx4 stages gave +27.0 and
-26.3 ps. The route stage's trim then sizes the loop's two drivers with the
trunks, on extracted wires.

The other two ideas were weighed and not taken into this run. A wider
non-default rule on the trunks lowers their wire delay, which moves the
slices' ratio toward the registers' but also shortens the slices' arrival,
so the registers' line would need still more cells. Fewer and stronger trunk
stages put more of the trunk into wire, which widens the gap.

Figures from the route stage's clock report (extracted wires, ps):

.. code-block:: text

   run 14   corner slice pins 0 to 7           spread  common  reg_min reg_mean reg_max offset worst
            ss     436 428 428 419 441 440 430 429  22.0   666.1   654.2   677.1   700.1   11.0  33.9
            ff     269 262 264 257 260 258 252 251  17.5   381.5   345.7   358.1   369.8  -23.4  35.8
   run 15   ss     410 403 398 409 414 412 399 398  16.6   637.7   613.4   640.8   660.9    3.0  24.3
            ff     261 254 251 260 253 251 241 240  20.8   373.1   352.3   366.2   378.2   -6.9  20.8

.. list-table::
   :header-rows: 1

   * - Figure (route stage)
     - Run 14
     - Run 15
   * - Registers' insertion delay, mean, SS / FF (ps)
     - 677.1 / 358.1
     - 640.8 / 366.2
   * - Slice pin spread, SS / FF (ps)
     - 22.0 / 17.5
     - 16.6 / 20.8
   * - Top registers' spread, SS / FF (ps)
     - 45.9 / 24.1
     - 47.5 / 25.9
   * - Offset of the registers from the slices, SS / FF (ps)
     - +11.0 / -23.4
     - +3.0 / -6.9
   * - Worst register from the slices, SS / FF (ps)
     - 33.9 / 35.8
     - 24.3 / 20.8
   * - Setup SS / hold FF (ps)
     - +19.4 / +7.9
     - +22.6 / +7.8

The offset between the corners fell from 34 to 10 ps. What remains is the
registers' own spread, about 47 ps at SS, of which half shows on each side
of the slices' arrival. The flat figures on sign-off's parasitics come
from the release run (``release.rst``).
