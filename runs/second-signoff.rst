Second whole sign-off runs and the own checks (run 14)
======================================================

The fixes of run 13 went into the flow and the RTL's assertions, and both
levels were rebuilt and signed off again, the slice first:

* the flow's extraction gives each via the platform's resistance, which the
  technology LEF leaves at zero;
* the top balances its registers against the middle of each slice's
  flip-flops, which the slice's views stage measures, instead of the view's
  latest clock tree path, which ends at an SRAM pin;
* the route stage's repair round frees ``scan_en`` for a design repair with
  a 10% slew margin;
* detailed routing starts at M2 at both levels;
* the RTL's assertions arm once their reset has been low for eight cycles
  in a row (four on ``reg_clk``), since the reset registers ahead of a unit
  pass random values on before the real reset in gate-level runs from random
  starts.

The first of these rebuilds still left three test pins 3 ps over the slew
limit at SS, which the 10% margin cleared; that run was stopped and the
figures below come from the second.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mcl_slice: 27 passed
   SIGNOFF FAIL mcl_top: 27 passed; failed: ir; open: size

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup, SS (ps)
     - +89.7
     - +29.1
   * - Hold, FF (ps)
     - +9.3
     - +8.4
   * - Power in the virus run (mW)
     - 10.36 (9.49 in the SRAMs)
     - 90.7 (each slice at its own run's 10.36)
   * - Static IR drop, worst rail
     - 0.31% (limit 0.5%)
     - VSS 2.15%, 13.5 mV at the north end of ``u_slice3`` (limit 1.9%)
   * - DRC markers judged
     - 0
     - 0 (638 sampled windows)

The top's VDD drop is within its share. The VSS hot spot lies at the far
end of the west arm, where the nearest VSS bump is about 50 um away while a
VDD bump stands beside it, as the bump array alternates the nets. It stands
open for the IR ECO, and the maps in ``pictures/`` (``*_ir_vss.png``,
``*_ir_vdd.png``, ``*_power.png``) are its before state.

Own checks
----------

.. code-block:: text

   flat-timing: 10 passed, 2 failed    hold FF func and shift: -6.4 ps at res_tag[9]
   flat-skew: 9 passed, 1 failed       top against slices FF: 42.8 ps (limit 30)
   design-targets: 9 passed, 0 failed
   flat-ir: 15 passed, 1 failed        u_slice3 VSS: 3.02% at 1.25 x (limit 3%)

Flat setup is met at SS in both modes (+30.4 ps in ``func``), and all
registers of both levels lie within 42.7 ps (SS) and 59.6 ps (FF), against
the 100 ps target. The slice pins spread by 26.7 and 17.8 ps, and the
slices' own registers by at most 16.4 ps.

Two misses come from one cause. At FF the top's registers arrive 20 to 40
ps before the slices' flip-flops (347 to 371 ps against 390 ps), while at
SS they are centred (23.0 ps worst). The trunks to the slices are mostly
wire and the registers' tree mostly cells, so the trunk's delay at SS is
about 1.7 times that at FF and the registers' 1.9 times, and the trim,
which can only size cells, cannot centre both corners. Flat timing takes the
port reference at the mean arrival of every register, the slices' included,
so the early result registers then miss output hold by 6.4 ps at
``res_*``; the top's own sign-off run, whose reference counts its own
registers, passes the same ports. A delay line with more wire in it, so
that the registers' path scales like the trunks', is the next step.

Maps
----

``make maps`` draws these from the two sign-off runs, dark blue for the
least and red for the most of each map. The power maps leave out the SRAMs
(9.49 mW a slice) and the slices, which would each fill one bin.

.. code-block:: text

   mcl_slice-ir_vdd.png   1.5 um bins, 0 to 1.955 mV of drop
   mcl_slice-ir_vss.png   1.5 um bins, 0 to 1.683 mV of drop
   mcl_slice-power.png    1.5 um bins, 0 to 0.0064 mW/um2 of cell power
   mcl_top-ir_vdd.png     4 um bins, 0.22 to 10.8 mV of drop
   mcl_top-ir_vss.png     4 um bins, 0.62 to 13.53 mV of drop
   mcl_top-power.png      4 um bins, 0 to 0.0030 mW/um2 of cell power

The top's IR maps show each slice as one point, since the top's analysis
sees a slice as its supply pins. The timing figures of the same layouts are
those in the tables above.
