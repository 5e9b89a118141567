Read data through a core reset
==============================

A register read that the core has executed keeps its data when ``rst_n``
falls before the acknowledge reaches the master, because the core read
data register loads only in a read's execute state and has no reset. The
``core_reset`` run swept ``rst_n`` over the 31 core-cycle offsets after
``reg_req`` for a ``STATUS`` read, but it took 0 as well as 2 from a read
answered without abort. A register that loads in every state except a
read's execute holds the value of the reset select lines (0) two cycles
into the reset, and the port hands that to the master. Every run passed on
that fault.

The change
----------

* 66f96df, bench. The sweep is a task run for ``STATUS`` and for ``ID``,
  and a read answered without abort must return the whole value: 2 for
  ``STATUS``, which an executed access reads with the ready bit set, and
  0x4D434C31 for ``ID``, which no reset changes. The note line counts the
  reads answered with data and those acknowledged after ``rst_n`` fell.

The RTL did not change. The bench's answer for a write is not checked,
since the specification gives ``reg_rdata`` a value only for a read, so
that part of the fault shows at no output that the specification defines.

Runs
----

Run 48 is ``signoff run signoff/mcl_top.toml --only
lock,design,bench,mutants,coverage -j 6`` on 66f96df (13 min), and run 49
is the same with ``signoff/mcl_top_1200.toml`` (14 min). Run 48 also
holds the slice's function sign-off (``signoff/mcl_slice.toml``, ``-j 8``,
4 min), whose bench did not change: 28 of 30 and 18 of 20 mutants, 322 of
322 lines and 140 of 147 branches. All three pass their five steps (the
top's, run 48):

.. code-block:: text

   PASS  bench        14 of 14 items passed, 80 s
   PASS  coverage     6 of 6 items passed, 98 s
   PASS  mutants      2 of 2 items passed, 777 s
   core reset during a status read: 14 of 31 aborted, 17 answered with data (11 acknowledged after rst_n fell)
   core reset during a block ID read: 14 of 31 aborted, 17 answered with data (10 acknowledged after rst_n fell)

Run 48 also holds the four-state simulator's runs of the bench on 66f96df
(``core_reset`` at seeds 1 to 3, the other seven runs at seed 1) and on a
copy with the fault, and the sign-off's bench steps on that copy.
The same bench steps on a copy of 66f96df with the fault in
``mcl_reg_core.sv`` fail at ``core_reset``, and pass with the bench of
0613e54:

.. code-block:: text

   FAIL  bench        13 of 14 items passed, 76 s
     fail run/test=core_reset: BENCH FAIL, after: ERROR at 11631.713 ns: status
     read at offset 12 answered without abort returned 0x00000000, expected
     0x00000002

.. list-table::
   :header-rows: 1

   * - Check
     - Bench of 0613e54
     - Bench of 66f96df
   * - ``core_reset`` on the fault, sign-off's simulator
     - pass
     - fail, 9 ``STATUS`` and 8 ``ID`` reads return 0
   * - ``core_reset`` on the fault, four-state simulator, seeds 1 to 3
     - pass
     - fail, 16 errors at each seed
   * - ``core_reset`` on the RTL, four-state simulator, seeds 1 to 3
     - pass
     - pass
   * - Top mutants, release 1.0 (all, control)
     - 29 of 30, 17 of 20 (run 45)
     - 29 of 30, 17 of 20 (run 48)
   * - Top mutants, grade 1200 (all, control)
     - 29 of 30, 17 of 20 (run 46)
     - 29 of 30, 17 of 20 (run 49)
   * - Top lines, branches
     - 941 of 941, 360 of 374 (0613e54, bench and coverage only)
     - 941 of 941, 360 of 374 (runs 48 and 49)

The surviving draw mutants are the four of run 45. At the grade the sweep
answered 18 reads of each register with data, 12 of them after ``rst_n``
fell.

Not run
-------

The layout, its sign-off runs and the own checks were not run again, since
the bench is the only change since 33d6788; their figures stay those of
runs 45 and 46. Under the four-state simulator the ``regs`` run of run 48 prints
3,248 ``ERROR`` lines from the slices' own checks in its first 27 ns, with
the same count on the bench of 0613e54. They are listed in the verification
notes.
