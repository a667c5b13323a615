Equivalence of the synthesized netlists
=======================================

Each level's synthesized netlist is proved equal to its RTL with the macros compared at their pins:
``make equiv-slice`` for the slice and ``make equiv-top`` for the top of the revision in ``VARIANT``. Both
run in CI, and both are part of ``make all``. The layout keeps every register of the synthesized netlist
under its name, and sign-off's rtl check compares the placed netlist of each level with its RTL as well.

Slice
-----

One clock (``clk_core``). The netlist must agree whatever value an x of the RTL holds (the strict setting
of the checker), and it does.

Top
---

Two clocks (``clk_core`` and ``clk_link``), the four slices and the four calibration RAMs compared at their
pins. Two settings of the checker say less than the slice's run, and the pass line names both:

* The checker's guard against new pulses on clocks, resets and crossings works on one clock, and is off for
  the top, so this proof does not look for glitches that synthesis might add on a clock or reset. Sign-off's
  crossings check holds every crossing of the final top netlist to its listed scheme and structure; no
  check of the project looks for such glitches apart from that.
* An x of the RTL may take any value. The only x places of the top's RTL are the calibration queue's reads
  at ``rtl/tdi_calibration.sv`` lines 90 and 97, which index the three-entry queue with a two-bit pointer.
  The pointers wrap from 2 to 0 and reset to 0, so no reset or update brings them to 3, but a proof that
  starts from any power-up state meets that value, and with the strict setting the proof ended undecided
  (exit 2) before and after the reset synchronizer change. ``tools/equiv_findings.py`` reads the
  reference's findings and fails the target if any finding names another place, so a new x with a place
  cannot pass unseen (its bad-input case, ``make check-equiv-findings-case``, is caught). The reference
  lists its x without a place (one line for constants and one for memory reads of the flat top), so an x
  that the reference reports only there would not be told apart from these two; that weakness stays.

Figures
-------

From the clean-clone run of ``make -j3 signoff`` on commit ``0a04306`` (``make all`` runs both targets),
as the checker's reports give them. Every run ended EQUIVALENT with exit 0.

.. list-table::
   :header-rows: 1

   * - netlist
     - outputs
     - macro pins
     - registers (RTL / netlist)
     - compare points
     - time
   * - slice
     - 110
     - 5,256 (36 register files)
     - 10,717 / 10,688
     - 5,582
     - 4.4 s
   * - top, revision A
     - 121
     - 2,216 (4 slices, 4 RAMs)
     - 4,238 / 4,237
     - 2,349
     - 1.6 s
   * - top, revision B
     - 121
     - 2,216
     - 4,238 / 4,237
     - 2,349
     - 1.8 s

The top's pass line names both settings that it leaves out (an x of the RTL taking any value, and no look
for glitches on clocks and resets). Its findings check passed in
both revisions with the two allowed places, and its bad-input case was caught. The register counts differ
(by 29 in the slice and by one at the top). The checker compares registers free, not one to one, and
proves the outputs and the macro pins equal; which registers account for the difference was not looked
into.
