Whole sign-off runs
===================

The last whole run of each level, on the layouts of commit ``48cecdb`` (slice) and ``7262444`` (top), each with ``--record``. The lines below are the runs' own verdict lines.

Slice
-----

Revision A and revision B both pass every check that applies::

   SIGNOFF PASS tdi_slice-a: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tdi_slice-b: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, revision A
---------------

::

   FAIL  ir           1 of 2 items passed, 907 s
           fail drop/VSS: 2.489 % (at most 2.25), 17.4 mV at u_slice1 (310.494, 106.055)
   PASS  drc          3 of 3 items passed, 3432 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row heather_tdi:record: remove the row
   figures: ... power_mw=735.58 period_ns=0.7407 setup_slack_ns=0.042098 hold_slack_ns=0.001531 ... line_time_ns=379.98
   SIGNOFF FAIL heather_tdi-a (not signed off): 28 passed; failed: ir, record

VDD drops 1.81% and passes. The VSS drop of 2.49% is over the top's 2.25% share and stays open in ``signoff/pending``; its cause is not analyzed yet, and the grid is fed over its M9 pin shapes without the plan's bump model. The record item failed only on a stale pending row, which has since been removed; the run wrote its figures to ``runs/signoff.csv``. Revision B of the top has had no whole run.
