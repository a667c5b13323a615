Surviving mutants
=================

The sign-off mutation check meets its bars at both levels (29 of 30 over all modules and 19 of 20 in control logic, in revisions A and B alike) and leaves two survivors at each level. Each one adds a macro access that the design does not need. The sign-off bench drives the slice through the top and may not reach inside the design, so a test can only see what reaches a port of ``heather_tdi``. We looked for a legal input sequence that makes such a port differ and found none for any of the four. The rows ``mutants_survivors_slice`` and ``mutants_survivors_top`` therefore stay in the pending list.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - change, as sign-off lists it
   * - tdi_slice
     - 6
     - ``rtl/tdi_rf_128x64.sv`` line 20, ``scan_mode`` stuck at 0 in ``~scan_mode`` of ``g_port[11].u_port.g_macro[1].u_rf.write_active``
   * - tdi_slice
     - 102
     - the same line, ``~scan_mode`` stuck at 1 in ``g_port[1].u_port.g_macro[0].u_rf.write_active``
   * - heather_tdi
     - 27
     - ``rtl/tdi_steering.sv`` line 72, ``u_slice1.u_steering.g_long[2].merge_read[0]`` stuck at 1
   * - heather_tdi
     - 94
     - ``rtl/tdi_calibration.sv`` line 77, ``g_channel[1].u_calibration.ram_enable`` set to 1 by the core reset instead of 0

Register file written under scan (6 and 102)
--------------------------------------------

Both mutants let one register file take a write while ``scan_mode`` is high. The write comes from a sum access in the pipeline, either from beats sent under scan mode or, in the netlist, from values shifted into the port registers. The read enable is still held off, so the macro's read data does not change while ``scan_mode`` is high and nothing formed in scan mode differs.

The block returns to functional mode only through a reset of both domains after ``scan_mode`` falls (*Interface of heather-tdi*, section Scan). Between the fall of ``scan_mode`` and that reset the block has not yet returned to functional mode, so the rules on sums and pixels do not hold there. After the reset, the first 31 accepted lines give no pixels (section Line timing). The pixel of line a >= 31 merges the long sum of object line a - 31, first written by its stage 0 in line a - 31, and its short sum, first written by its stage 28 in line a - 3. Both lines come after the reset, and a first visit replaces the field instead of adding to it (section Sums), so no field written under scan mode is ever merged. A first visit writes the other three fields of the word back as it read them, but each of those is replaced in turn by its own first visit before it is merged.

Only a column missing from a line leaves a field unwritten, and the specification leaves that column's pixels in the next 31 lines open (section Beat count and column check), so a test cannot rely on those pixels.

What does differ is the slice's ``pix_data`` while its ``pix_valid`` is low. In the lines after the exit reset the merge path still reads the sums of lines that give no pixels, and the compander's output register loads in every cycle. The specification gives ``pix_data`` no value in those cycles. The gather at the top loads a group only when slice 0's pixel is valid, so such a value never reaches ``pix_data`` of ``heather_tdi``.

Extra access on long port 2 (27)
--------------------------------

Long port 2 holds slots 4 and 5. In lines whose index t is 1 or 2, both slots hold long sums that wait for their short partner, so the port is idle. The mutant gives it an access on every sample beat of those lines. In line 3 the access is the design's own merge read of slot 4.

An access of a sum port is a whole read-modify-write. With no field enabled, the add passes its operand through, and the operand is written back at the end of the pipeline. That operand is the youngest update of the same word still in flight, or else the word read from the macro. Forwarding covers every update in the pipeline, including the write that lands on the edge of the read, where the register file model returns a complemented word. So the extra access writes back exactly the stored sums, and a later access that forwards from it gets the word it would have read anyway.

Its data is not merged. In lines 1 and 2 the merge takes object line t - 31 from long slot t + 1, which is slot 2 or 3 on long port 1. Sums, pixels and status are therefore the same for every legal input. Port 2's sum register does differ. The merge selects it from line 3 on, so the slice's ``pix_data`` can show a value formed from it while ``pix_valid`` is low, and the gather does not load that value.

Under ``scan_mode`` no macro is read, so pixels formed in scan mode come from the last word that each register file returned before ``scan_mode`` rose, and extra reads can change that word. The specification gives no pixel values under scan mode, and the bench does not judge them. We saw such a difference only with a wider form of the change, in which every long port is read on every beat.

Calibration read during reset (94)
----------------------------------

The calibration RAM is single port, with one set of port registers for the enable, write bit and address, so a read can never meet a write. The mutant sets the enable instead of clearing it while the region's core reset is held. The write bit is still cleared, so the RAM reads the last registered address in every cycle of the reset and in the first cycle after it. A read changes only the RAM's read register, never its contents. The write queue is cleared by the same reset.

After the release, strobes and beats are taken from cycle 6 on (section Release). Every sample beat requests its own read, and its pixel uses the word from that read (section Calibration), so every word that a pixel uses was read after the reset. The calibration response, the merge path and the slice's ``pix_data`` do carry the word read during the reset, but only while ``pix_valid`` is low, and the gather does not load them. Under ``scan_mode`` the RAM's enable is held off after the port register, so a reset taken from the pin in scan mode does not read it.

What we ran
-----------

We applied each change to a copy of the RTL with the patches in ``tests/cases``:

* ``mutant_rf_scan_write.patch`` lets every register file write under scan, a wider form of 6 and 102.
* ``mutant_steering_merge_read.patch`` is mutant 27 in all four slices.
* ``mutant_calibration_reset_read.patch`` is mutant 94 in all four calibration channels.
* ``mutant_steering_every_read.patch`` reads every long port on every sample beat, a wider form of 27.

For 6 and 102 we also ran sign-off's own mutated slice netlist with the mutant selected, and compared it with the same netlist with no mutant selected, because its random start values differ from the RTL's. The sign-off bench ran on each design in its twelve runs and in nine more (random seeds 3 and 4, orders seed 2, calibration seed 2, reset_core seeds 2 and 4, reset_both seeds 4 to 6). A copy of the bench in the build folder carried a trace that reaches inside the design, so it is not part of the project. Over windows of 256 core cycles, that trace hashed the top's ports, each slice's pixel ports with and without ``pix_valid``, its header, calibration request and status ports, and the calibration response. We then compared the hashes with the unmutated design.

.. list-table::
   :header-rows: 1

   * - change
     - runs
     - bench
     - ports of heather_tdi
     - slice pixels with pix_valid high
     - slice pix_data in every cycle
   * - 6, sign-off netlist
     - 21
     - pass
     - same
     - same
     - differs for about 1,300 cycles after the scan exit reset (reset_both runs)
   * - 102, sign-off netlist
     - 21
     - pass
     - same
     - same
     - differs for about 1,300 cycles after the scan exit reset (reset_both runs)
   * - every register file written under scan
     - 12
     - pass
     - same
     - same
     - differs after the scan exit reset (reset_both runs)
   * - 27 in all four slices
     - 21
     - pass
     - same
     - same
     - differs in one or two windows in 13 of 21 runs
   * - 94 in all four channels
     - 21
     - pass
     - same
     - same
     - differs in the window of each core reset after power-up, as does the calibration response
   * - every long port read on every beat
     - 12
     - pass
     - differs only in the windows with ``scan_mode`` high, which the bench does not judge
     - differs only in the same windows
     - differs

The comparison covers the bench's own sequences and proves nothing beyond them. The reasons above are what the rows rest on. Sign-off's proof cuts the macros out and sees the extra access at their pins, and it did not set these mutants aside. No bench changed, so we did not rerun the sign-off mutation check. The revision B runs list the same four survivors, since both revisions share the RTL.

Release 1.2
-----------

Release 1.2 carried the column mask as an ECO, with its RTL, bench and model changes kept as patches that make applied to a copy of release 1.1's source. Sign-off's mutation check ran on that patched copy at both levels (runs ``eco_mut_slice`` and ``eco_mut_top`` while the bench was written, and the clean-clone run of release 1.2). It met the same bars, 29 of 30 and 19 of 20, and the survivors were the same four mutants on the same lines. Sign-off drew no mutant in the mask logic at either level. Nine faults were therefore put into that logic by hand, each in a copy of the patched RTL outside the repository, and run in the simulator with ``+test=mask`` and ``+test=random +seed=1``: the halves swapped, the mask one stage early, one stage late, or taken before the word register, no gate on ``select_linear``, no gate on ``distance_base``, ``select_mask`` stuck at 1, and the mask stuck at 1 or at 0. Both tests caught all nine. Release 2.0 keeps these faults in sign-off (below).

Release 2.0
-----------

The column mask is now part of the source, in ``rtl/tdi_merge.sv`` and ``rtl/tdi_compander.sv``, with its bench and model changes in ``tb/`` and ``model/``. We ran sign-off's function checks at both levels on commit ``3405645``, the RTL freeze of release 2.0::

   signoff run signoff/tdi_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/v2_func_slice
   signoff run signoff/heather_tdi.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/v2_func_top

The top ran as revision A. Revision B has the same RTL and bench, so its function checks were not run separately. Both runs end in SIGNOFF PARTIAL, as every ``--only`` run does, with lock, design, bench, coverage and mutants passing.

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - tdi_slice (``v2_func_slice``)
     - heather_tdi (``v2_func_top``)
   * - bench runs
     - all pass
     - 12 of 12, line time 513 cycles
     - 12 of 12, line time 513 cycles
   * - extra bench (``+test=random +seed=2``)
     - passes in coverage and mutants
     - pass
     - pass
   * - line coverage
     - 90%
     - 99.5% (368 of 370)
     - 99.6% (534 of 536)
   * - branch coverage
     - 90%
     - 98.1% (103 of 105)
     - 98.8% (166 of 168)
   * - mutants over all modules
     - 26 of 30
     - 29 of 30 (one more proved equivalent)
     - 29 of 30
   * - mutants in control logic
     - 14 of 20
     - 19 of 20
     - 19 of 20 (one more proved equivalent)
   * - survivors
     -
     - 6 and 102, ``rtl/tdi_rf_128x64.sv:20``
     - 27, ``rtl/tdi_steering.sv:72``, and 94, ``rtl/tdi_calibration.sv:77``

The lines and branches not reached are the same at both levels: the clamp of the blend at the top of the linear range (``rtl/tdi_merge.sv`` lines 269 and 270) and the beat count held at its top value (``rtl/tdi_line_control.sv`` line 126). The survivors, as the two reports give them::

   note: survivor 6 (all): rtl/tdi_rf_128x64.sv:20: g_port[0].u_port.g_macro[0].u_rf.scan_mode stuck at 0 in '~scan_mode', in the logic of g_port[11].u_port.g_macro[1].u_rf.write_active
   note: survivor 102 (control): rtl/tdi_rf_128x64.sv:20: '~scan_mode' stuck at 1, in the logic of g_port[1].u_port.g_macro[0].u_rf.write_active
   note: survivor 27 (all): rtl/tdi_steering.sv:72: u_slice1.u_steering.g_long[2].merge_read[0] stuck at 1
   note: survivor 94 (control): rtl/tdi_calibration.sv:77: the value after 'if (!reset_n) begin' stuck at 1, in the logic of g_channel[1].u_calibration.ram_enable

The draw is release 1.2's. Each of the 51 mutants listed at each level has the number, place and verdict that it had in ``eco_mut_slice`` and ``eco_mut_top``, and only the paths changed from the patched copy to ``rtl/``. The old four survive again, and the reasons above still hold, because the mask touches neither the register files, the steering nor the calibration RAM's enable. The word read during a core reset (94) now also carries a mask bit, but like the gain and dark offset it reaches only the slice's ``pix_data`` while ``pix_valid`` is low. We did not try to kill these four, and the pending rows stand as they are.

No drawn mutant lies in the mask logic. The draw has 11 mutants in ``tdi_merge`` and ``tdi_compander`` at the slice and 6 at the top, and none of them is on the mask stages (``collect_mask`` to ``linear_mask``, ``select_mask``) or on the gates of ``select_linear`` and ``distance_base``. No survivor therefore asked for a better test, and the bench is unchanged. No drawn mutant covers any of the nine faults below.

Planted faults
~~~~~~~~~~~~~~

Release 1.2's nine hand-made faults are now sign-off faults of the slice. Each is a patch in ``tests/faults/`` for ``patch -p1`` and a ``[[fault]]`` entry in ``signoff/tdi_slice.toml`` that expects the bench check to fail. We ran::

   signoff run signoff/tdi_slice.toml --only faults -j 4 --out build/signoff/v2_faults

on a working tree with the source of commit ``3405645``. Every patch applied without offset or fuzz, the bench of the unpatched copy passed all twelve runs, and all nine faults were caught::

   PASS  faults       9 of 9 items passed, 240 s
   caught by bench:run/test=workload: BENCH FAIL, after: BENCH ERROR workload cycle 16306 time 12066500 ps: line 0 word mismatch: expected 6f568a5aefef0006f5fef692 mask ffffffffffffffffffffffff, got 6f568a5ae0000006f5fef692 (diff 000000000fef000000000000)

Sign-off names the first run that fails, which was the workload run for every fault. Each fault also failed the other eleven runs, since every test masks some of its generated halves (6%, and 25% in the mask test).

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - runs failed
   * - ``mask_halves_swapped``
     - ``collect_mask`` takes bit 26 of the other half
     - 12 of 12
   * - ``mask_stage_early``
     - ``linear_mask`` loads from ``weight_mask``
     - 12 of 12
   * - ``mask_stage_late``
     - one more register before ``linear_mask``
     - 12 of 12
   * - ``mask_before_word_register``
     - ``collect_mask`` reads ``cal_rsp_data`` instead of ``cal_word``
     - 12 of 12
   * - ``select_linear_ungated``
     - ``select_linear`` not cleared by the mask
     - 12 of 12
   * - ``distance_base_ungated``
     - ``distance_base`` not cleared by the mask
     - 12 of 12
   * - ``select_mask_stuck_high``
     - ``select_mask`` stuck at 1
     - 12 of 12
   * - ``mask_stuck_high``
     - ``collect_mask`` stuck at 1
     - 12 of 12
   * - ``mask_stuck_low``
     - ``collect_mask`` stuck at 0
     - 12 of 12

The faults run at 32 lanes. The 16-lane build keeps its own case, ``tests/cases/mask_not_selected.patch``, which is the same change as ``select_linear_ungated``. ``make check-bench16`` passed its four tests on the source and ``make check-bench16-case`` caught the case. We also ran the 16-lane mask test once on each of the nine patched copies, outside the repository, and it failed on all nine. That run is not kept as a target.

Not run here: the function checks of revision B, the gate-level bench (``gatesim``), which needs release 2.0's netlists, and faults at the top level, whose configuration lists none.

Release 3.0
-----------

Release 3.0 keeps release 2.1's function, with the clip merged into ``rtl/``, ``tb/`` and ``model/``, and runs ``clk_core`` at 666.6 ps. The bench in ``tb/`` equals the locked one. We ran sign-off's function checks at both levels on the working tree of that merge, the top as revision A::

   signoff lock
   signoff run signoff/tdi_slice_1500.toml --only design,bench -j 4 --out build/signoff/v_bench_slice
   signoff run signoff/heather_tdi_1500.toml -D variant=a --only design,bench -j 4 --out build/signoff/v_bench_top
   signoff run signoff/tdi_slice_1500.toml --only coverage,mutants,faults -j 4 --out build/signoff/v_cmf_slice
   signoff run signoff/heather_tdi_1500.toml -D variant=a --only coverage,mutants,faults -j 4 --out build/signoff/v_cmf_top

The lock passed on its 11 files. The clip test takes one of the twelve runs, and the second seed of ``reset_both`` runs as an extra bench beside the second random seed. That run gives its own ``+period_ns=1.37`` ahead of the one that sign-off appends, and the bench takes the first, so it alone runs with ``clk_core`` slower than ``clk_link``. Every other run was at 0.6666 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - tdi_slice_1500 (``v_bench_slice``, ``v_cmf_slice``)
     - heather_tdi_1500-a (``v_bench_top``, ``v_cmf_top``)
   * - bench runs
     - all pass
     - 12 of 12
     - 12 of 12
   * - extra bench (random seed 2, reset_both seed 3)
     - passes in coverage and mutants
     - pass
     - pass
   * - line time
     - at most 342.0 ns
     - 513 cycles, 342.0 ns
     - 513 cycles, 342.0 ns
   * - line coverage
     - 90%
     - 99.5% (373 of 375)
     - 99.6% (539 of 541)
   * - branch coverage
     - 90%
     - 98.1% (101 of 103)
     - 98.8% (164 of 166)
   * - mutants over all modules
     - 26 of 30
     - 29 of 30 (one more proved equivalent)
     - 29 of 30
   * - mutants in control logic
     - 14 of 20
     - 19 of 20
     - 19 of 20 (one more proved equivalent)
   * - survivors
     -
     - 6 and 102, ``rtl/tdi_rf_128x64.sv:20``
     - 27, ``rtl/tdi_steering.sv:72``, and 94, ``rtl/tdi_calibration.sv:77``
   * - planted faults
     - all caught
     - 15 of 15
     - none listed

The line time is 513 x 0.6666 ns = 341.97 ns. Coverage misses the same lines and branches as in release 2.0. The draw at each level is release 2.1's: all 51 mutants have the number, place and verdict of the release 2.1 runs, with only the paths changed from the patched copy to ``rtl/``. One of them lies in the clip (slice mutant 11, ``select_clip`` inverted), and the bench catches it. The four survivors are the old ones, and the reasons above still hold, because neither the clip nor the period touches the register files, the steering or the calibration RAM's enable. The pending rows now name release 3.0's RTL.

The slice's faults are release 2.1's six clip faults and release 2.0's nine mask faults, all in ``tests/faults/`` and applied to ``rtl/``. Where the clip changed a mask fault's lines (``distance_base_ungated``, ``select_mask_stuck_high``) the ECO's version replaces release 2.0's, and ``select_linear_ungated`` was made again so that it applies without fuzz. Sign-off names the first run that fails:

.. list-table::
   :header-rows: 1

   * - fault
     - first failing run
   * - ``clip_over_mask``, ``clip_stage_late``, ``clip_long_flag``, ``clip_not_applied``
     - workload
   * - ``clip_base_bit``
     - strobe
   * - ``clip_in_scan_mode``
     - reset_both, pixel code 4095 in a word under ``scan_mode``
   * - the nine mask faults
     - workload

``make check-bench16`` passed its five tests at 16 lanes (clip, mask, workload, calibration, orders), and ``make check-bench16-case`` caught its case. These runs take the bench's default period of 740.7 ps. The same five tests, run once by hand at ``+period_ns=0.6666``, also passed.

Not run here: revision B's function checks, which share the RTL and bench with revision A, and the gate-level bench, which needs release 3.0's netlists.

Knee copies of the merge and compander (100 and 108)
----------------------------------------------------

The slice keeps two active knee sets. Each accepted line start copies the packet registers into the set that the previous line did not use, and each stage that reads the set keeps a copy for its line, loaded as the line's new-line flag passes. With that logic in ``rtl/`` the draw put one mutant on such a copy at each level. Both make the copy load in every cycle:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - change, as sign-off lists it
   * - tdi_slice
     - 100
     - ``rtl/tdi_merge.sv`` line 145, ``sum_new_line[3]`` stuck at 1 in the load of ``u_merge.line_knee_low``
   * - heather_tdi
     - 108
     - ``rtl/tdi_compander.sv`` line 38, ``linear_new_line`` stuck at 1 in the load of ``u_slice3.u_compander.line_slope``

The set number travels with the beats, so a copy that loads in every cycle still reads its own line's set. It goes wrong only where that set is refilled while the line's last beats have not yet passed the copy. The start of line a + 2 refills line a's set one cycle after its first header beat. That beat comes at least 8 cycles after line a + 1's (section Line timing), so the refill lands at least 10 cycles after line a's last beat at the line control. A copy that loads in every cycle gives a beat the set as it stands 10 cycles after the beat's cycle at the line control in the compander, and 5 cycles after it in the merge's knee compare.

* Mutant 108 therefore shows on a line's last beat when that beat comes in the cycle before the next header beat and the next line is exactly 8 cycles long. ``knee_short_lines`` could not show it, because its slope was 0 and its sample beats came straight after the header. The new test ``knee_sets_all_fields`` alternates KNEE and segment-0 CURVE packets with new values in every header, so every field of a set differs from the set two lines later. It also puts each line's sample beats last and follows lines of 8, 9, 10, 11, 12 and 16 cycles with an 8-cycle line. With the mutant put into a copy of ``rtl/`` by hand, the last pixel of every line ahead of an 8-cycle line is wrong (27 of 50 lines), at 32 lanes (in the simulator and in Verilator) and at 16 lanes (in the simulator).
* Mutant 100 could only show ahead of a 3-cycle line, which no legal input gives. By hand it passes all three line-state tests at both lane counts, so it joins ``mutants_survivors_slice``. The new test does catch a knee copy or reciprocal copy taken from the other set, which ``knee_short_lines`` passes.

We ran the mutation check again at both levels with the new test in both line-state extra benches::

   signoff run signoff/heather_tdi_1500.toml --only design,mutants -j 3 --out build/signoff/mutants_top2
   signoff run signoff/tdi_slice_1500.toml --only design,mutants -j 3 --out build/signoff/mutants_slice2

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - tdi_slice_1500 before
     - tdi_slice_1500 now
     - heather_tdi_1500-a before
     - heather_tdi_1500-a now
   * - mutants over all modules
     - 26 of 30
     - 29 of 30
     - 29 of 30
     - 29 of 30
     - 29 of 30
   * - mutants in control logic
     - 14 of 20
     - 18 of 20
     - 18 of 20
     - 18 of 20
     - 19 of 20
   * - survivors
     -
     - 6, 100, 102
     - 6, 100, 102
     - 27, 94, 108
     - 27, 94
   * - time of the mutation check
     -
     - 412 s
     - 647 s
     - 778 s
     - 989 s

Both checks pass. The machine was running other work beside them, so the times are rough. Every bench run passed with no mutant on, the new test included, in sign-off's own Verilator build at 32 lanes. ``make check-bench16`` passes all eight of its tests at 16 lanes, and ``make check-line-state-case`` still catches both of its cases. Sign-off notes that extra benches do not count at a release. By the design's own bench alone, the top reaches 85% in control logic (mutants 97 and 108 are caught only by the line-state bench), against a bar of 70%.

Not run here: revision B's function checks, which share the RTL and bench with revision A, and coverage with the new test.
