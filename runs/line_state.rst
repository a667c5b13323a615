Line state faults of release 3.0
================================

Two faults in the RTL of release 3.0 broke rules of *Interface of heather-tdi* that the locked bench does
not reach: a line of 8 to 10 cycles took the knees and curve of its own header group, and a second strobe
after a strobe inside a long header group advanced the top's line index. Both were mended at their cause,
and ``tb/tdi_line_state_tb.sv`` holds a directed test for each. All runs below are at ``clk_core`` 0.6666 ns.

Knee sets of short lines
------------------------

The slice kept one active set, copied from the packet registers at every accepted line start. The merge
copies the knees about 5 cycles after the start and the reciprocal a cycle later, but the compander takes
the curve 11 cycles after it. When the next line started within 10 cycles, the compander took that line's
copy, which holds the current line's own header packets.

``+test=knee_short_lines`` sends, after 32 ordinary lines, lines of 8, 9, 10, 11, 12 and 16 cycles whose
header beat carries a CURVE packet for segment 0 with a base that differs for every line, and checks that
every pixel of line a has the base sent in line a - 1's header. On the RTL before the mend, at 32 and at 16
lanes:

.. code-block:: text

   line 31 of 8 cycles, word 0: pixel 1148 where 759 is expected
   lines of 8, 9 and 10 cycles: 4 of 4 wrong; lines of 11, 12 and 16 cycles: 0 wrong

Each wrong pixel was the next line's base. At 16 lanes, where the test's short line has three pixels a
slice, lines of 8 cycles failed as well.

The slice now keeps two active sets. Each line start fills the set that the line before it did not use,
and the set number travels beside the new-line flag down the merge pipeline, so that the knee compare,
the reciprocal and the compander each load their copy from their own line's set. The latency stays 16
cycles. The test passes at both lane counts.

Strobe inside a long header group
---------------------------------

The top's line timing let any header beat of slice 0 that came 8 or more cycles after the strobe take a
pending start, while the slices let only the first beat of a header group take it. A strobe 4 cycles into
a group of 20 header beats was therefore taken by the group's 13th beat at the top and stayed pending in
every slice. The top then accepted the next strobe and advanced its line count, the slices flagged that
``line_start`` as a second strobe, and the next 31 lines were steered with indices one ahead.

``+test=strobe_in_group`` sends that sequence (line a with 512 and with 30 sample beats, a strobe at h + 4
and another at h + 300) and checks the pixels of the lines that follow and that ``status_line_error``
rises once, at the same latency as any other second strobe. Before the mend, at both lane counts and in
both variants:

.. code-block:: text

   status_line_error rose 12 cycles after the second strobe of cycle 1120, 7 after the first
   31 wrong lines in all, of 43 checked

The line timing now tracks header groups from slice 0's header and sample beats and takes a pending start
only at a group's first beat, as the slices do. The test passes at both lane counts, and the latency is 7
cycles for every second strobe in the bench's count.

Checks
------

* The bench runs as an extra bench of both sign-off levels (coverage and mutants run it) and, at 16 lanes,
  in ``make check-bench16`` with the locked bench's tests, all at 0.6666 ns.
* ``make check-line-state-case`` puts each fault back into a copy of the mended RTL
  (``tests/cases/knee_set_of_next_line.patch``, ``tests/cases/strobe_taken_in_group.patch``) and must see
  the test fail at 32 and at 16 lanes. All four runs are caught.
* The sign-off bench check runs design.json's twelve runs only. The new tests therefore reach sign-off
  through coverage and mutants, where both levels pass.
* In the 512-beat variant the strobe at h + 4 leads line a + 1 by 528 cycles, beyond the interface's
  64-cycle maximum lead. The bench applies the written rules to it all the same.
