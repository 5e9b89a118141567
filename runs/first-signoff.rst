First whole sign-off runs (run 13)
==================================

Both levels went through a whole ``signoff run`` for the first time, the
slice first, with the layouts of runs 2 and 12. The slice's run took 13
minutes and the top's 66, most of it in the top's timing audit and DRC.

Slice
-----

The first slice run failed gate-level simulation in every run: the top's
units, which stay RTL around the slice's netlist, start from random values
there, and their state assertions fired at the first ``reg_clk`` edge, before
the reset synchronizers had cleared. Their checks now wait until the reset
has been seen low, which changes no logic. From all-ones starts the bench
also took a ``res_valid`` of the first clock edge as a result, and its
result monitor now starts when the resets have been applied. The second run
left only pending rows to clear:

.. code-block:: text

   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  slack        36 of 36 items passed
   FAIL  coverage     3 of 4 items passed   (pending row with nothing under it)
   FAIL  mutants      2 of 3 items passed   (pending row with nothing under it)
   figures: lines_percent=97.3 branches_percent=96.9 mutants_percent=93.3
            control_mutants_percent=85.0 power_mw=10.36 ir_drop_pct=0.31
            setup_slack_ns=0.089 hold_slack_ns=0.0087 utilisation_pct=53.0

Top
---

The top's run ended in FAIL with 18 checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Fix
   * - crossings
     - the register port's handshake, its held command and read data and the
       two reset synchronizers had no entries
     - listed by scheme with reasons; 8 of 8 pass on the same netlist
   * - gatesim
     - the slices' RTL assertions fired before the first reset, as in the
       slice's run
     - the same guard in the slice's units
   * - equiv, rtl
     - the slices' scan inputs, tied low in the RTL, carry the chains in the
       layout
     - held at 0 for the comparison; both pass on the same netlists
   * - electrical
     - 97 clock-gate test pins on the ``scan_en`` net over the 320 ps slew
       limit at SS (415 ps at worst), since repair after placement leaves
       the held net alone
     - the route stage's repair round frees ``scan_en`` for one design
       repair
   * - drc
     - one V0.M1.AUX.3 marker in 638 of 3,190 windows, on a 7 nm wide M1
       patch that the router had put on a pin; the top held 16,712 such
       patches
     - detailed routing starts at M2 at both levels
   * - ir
     - VSS drop of 2.15% (13.5 mV) at the north end of ``u_slice3``, against
       1.9%; VDD within the limit
     - open: the IR ECO
   * - size
     - 94,266 cells against 54,000
     - open (pending, see the plan's window section)
   * - levels
     - the slice's RTL had changed since its run
     - the slice runs again first

Setup (+43.6 ps), hold (+6.6 ps), clocks, parasitics, LVS, routing, grid,
power (91.1 mW with each slice's 10.36 mW), coverage, mutants and the goals
passed. The coverage and mutants rows in ``signoff/pending`` had nothing
under them and were removed.

The own checks on these runs (``make flat-timing flat-skew design-targets
flat-ir``) passed flat timing and the design targets, and missed in two
places: the top's registers lay 33.1 ps (SS) and 34.3 ps (FF) from the
slices' arrival against 30 ps (runs/top-clock.rst), and ``u_slice3``'s VSS
reached 3.02% at 1.25 times the virus power against 3%.
