Whole sign-off runs
===================

Release 2.1, the clip ECO on release 2.0's slice
-------------------------------------------------

A clean clone of commit ``09395e2``, with an empty build folder, ran ``make -j3 signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=5 NUM_CORES=8`` from 09:26 to 11:16 UTC on 27 December 2026, and it
exited 0. It rebuilt release 2.0 byte for byte (the start check passed against the record of commit
``796a7f2``), and its ECO DEF and final DEF are those of the development build. The main lines, shortened::

   tdi_slice_eco
   OPEN  frozen       11 of 12 items passed: base_layers, placement, clock_tree, pins, pin_order,
                      outline, ports 0 changes; layer/M1 53 changes, VIA12 new or removed on spare pins
   PASS  slack        setup/func/SS 0.019375 ns, hold/func/SS 0.022784 ns, hold/func/FF 0.008242 ns
   PASS  equiv        against release 2.0's synthesis with the clip patched in
   PASS  mutants      29 of 30 and 19 of 20, survivors 6 and 102 (release 2.0's)
   PASS  faults       15 of 15 planted faults caught (eight in eco/faults, seven of release 2.0's mask faults)
   PASS  ir           drop/VDD 0.43543 %, drop/VSS 0.43143 % (at most 0.75)
   SIGNOFF OPEN tdi_slice_eco: 29 passed; open: frozen

   heather_tdi_eco-a
   PASS  slack        setup/func/SS 0.026005 ns, hold/func/SS 0.037528 ns, hold/func/FF 0.009641 ns
   PASS  frozen       ports, netlist, clock_tree, logic 0 changes against release 2.0's netlist
   OPEN  levels       tdi_slice build/signoff/tdi_slice_eco/report.json says OPEN
   SIGNOFF OPEN heather_tdi_eco-a: 29 passed; open: levels

   heather_tdi_eco-b
   PASS  slack        setup/func/SS 0.025585 ns, hold/func/SS 0.046126 ns, hold/func/FF 0.004631 ns
   OPEN  levels       tdi_slice build/signoff/tdi_slice_eco/report.json says OPEN
   SIGNOFF OPEN heather_tdi_eco-b: 29 passed; open: levels

The first clean-clone run of release 2.1 (commit ``c5a7a7e``, fast-forwarded to ``cfccbb0`` with the
pending list only before its sign-off runs) gave the same sign-off verdicts and figures, and stopped in
revision B's own checks, which compared the ECO's chain table with a release 2.0 table that no target had
made; the table now comes from release 2.0's own scan check (commit ``09395e2``). The second, of commit
``09395e2``, stopped during the tops' sign-off when the machine's disk filled; nothing of the design was
changed before the run above.

Release 2.0, base-layer spin with spare cells
---------------------------------------------

A clean clone of commit ``796a7f2``, with an empty build folder, ran ``make -j3 signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=5 NUM_CORES=8`` from 02:07 to 04:10 UTC on 27 December 2026, and it
exited 0. Its final DEFs and the slice's abstract are byte for byte those of the development build of
the same inputs. The main lines, shortened::

   tdi_slice
   PASS  slack        33 of 33 items passed: setup/func/SS 0.019376 ns, hold/func/SS 0.023408 ns,
                      hold/func/FF 0.00825 ns
   PASS  ir           drop/VDD 0.43543 %, drop/VSS 0.43143 % (at most 0.75)
   PASS  goals        die_area_um2 24676 (at most 24700)
   PASS  mutants      29 of 30 and 19 of 20, survivors 6 and 102 (runs/mutants.rst)
   PASS  faults       9 of 9 planted column-mask faults caught by the bench
   SIGNOFF PASS tdi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   heather_tdi-a
   PASS  slack        setup/func/SS 0.025998 ns, hold/func/SS 0.037528 ns, hold/func/FF 0.009643 ns
   PASS  ir           drop/VDD 2.0707 %, drop/VSS 1.772 % (at most 2.25)
   PASS  goals        line_time_ns 379.98 (at most 769.2), die_area_um2 1.7162e+05 (at most 1.75e+05)
   SIGNOFF PASS heather_tdi-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   heather_tdi-b
   PASS  slack        setup/func/SS 0.025695 ns, hold/func/SS 0.046126 ns, hold/func/FF 0.004637 ns
   PASS  ir           drop/VDD 2.0726 %, drop/VSS 1.7714 % (at most 2.25)
   PASS  goals        line_time_ns 379.98 (at most 769.2), die_area_um2 1.5786e+05 (at most 1.75e+05)
   SIGNOFF PASS heather_tdi-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first clean-clone run, of commit ``8e95017``, gave SIGNOFF PASS for the slice and revision A's top and
SIGNOFF FAIL for revision B's top on one V5 spacing error at a slice pin; ``runs/release_2_0.rst`` gives
the cause and the fix, which this run carries.

Release 1.2, the column mask ECO, with release 1.1 in the same run
------------------------------------------------------------------

A clean clone of commit ``05c92a8``, with an empty build folder, ran ``make -j3 signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=5 NUM_CORES=8`` from 20:17 to 23:07 UTC on 26 December 2026, and it
exited 0. ``make all`` built release 1.1 as before (its final DEFs are byte for byte those of the run of
``0a04306`` below), and ``make eco`` built release 1.2 on it. The release 1.1 levels gave the same verdicts
and figures as below. The release 1.2 lines, shortened::

   tdi_slice_eco
   PASS  slack        33 of 33 items passed: setup/func/SS 0.017378 ns, hold/func/SS 0.028527 ns,
                      hold/func/FF 0.010736 ns
   PASS  frozen       6 of 6 items passed: pins, pin_order, outline, placement, clock_tree 0 changes
                      (the nine new registers excepted); cells_added 60, cells_removed 0, cells_moved 0,
                      cells_resized 0, nets_rerouted 131
   PASS  goals        die_area_um2 24497 (at most 24700), cells_added 60 (at most 64)
   PASS  ir           drop/VDD 0.39671 %, drop/VSS 0.41957 % (at most 0.75)
   PASS  mutants      29 of 30 and 19 of 20, the survivors of release 1.1 (runs/mutants.rst)
   SIGNOFF PASS tdi_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   heather_tdi_eco-a
   PASS  slack        setup/func/SS 0.019706 ns, hold/func/SS 0.043956 ns, hold/func/FF 0.005428 ns
   PASS  frozen       ports, netlist, clock_tree, logic 0 changes (from release 1.1's netlist)
   PASS  levels       build/signoff/tdi_slice_eco/report.json says PASS
   PASS  ir           drop/VDD 2.1224 %, drop/VSS 1.842 % (at most 2.25)
   SIGNOFF PASS heather_tdi_eco-a: 30 passed; not applicable: antenna, rebuilt, faults, record

   heather_tdi_eco-b
   PASS  slack        setup/func/SS 0.034014 ns, hold/func/SS 0.042021 ns, hold/func/FF 0.00584 ns
   PASS  ir           drop/VDD 2.1241 %, drop/VSS 1.8407 % (at most 2.25)
   SIGNOFF PASS heather_tdi_eco-b: 30 passed; not applicable: antenna, rebuilt, faults, record

   own checks of the ECO build, each revision
   XCHECK PASS (patched RTL and final netlists, power-up and scan exit, three seeds each)
   SCAN_SHIFT PASS: 20 of 20 chains shift intact, 46703 flops
   FLAT_TIMING PASS func SS: setup WNS 11.8, hold WNS 28.7 ps (A); setup WNS 11.8, hold WNS 24.7 ps (B)
   FLAT_TIMING PASS func FF: hold WNS 11.1 ps (A and B)
   IR PASS (every run and sum; slice 0.540 % / 0.570 % with the router's analyzer)
   ABSTRACT_M7 PASS: 0 of 3904 reserved tracks blocked (A and B)
   CHAINS PASS: 20 chains, 7 invert (3, 7, 11, 15, 17, 18, 19)
   VIEWS PASS: SS TT FF, every old arc within 2 ps (largest 1.650 ps, SS setup)
   ABSTRACT_ECO PASS (slice, A and B), TOPFROZEN PASS (A and B), MASKHOLD PASS (A and B)
   CHECKS_ECO PASS: revision a, revision b

   release 1.2 hand-off folder (MANIFEST: release 1.2, commit 05c92a8, tree clean)
   HANDOFF_ECO PASS: both tops' and the slice's LEF and pin order equal release 1.1's hand-off
   DROPIN PASS
   READBACK PASS (six lines: both tops and the slice, each in OpenROAD and in OpenSTA)

The ECO's own bad-input cases were caught: the equivalence of the ECO netlist against release 1.1's RTL,
the mask hold on release 1.1's slice view, a top DEF with one cell moved, and the 16-lane mask test on
release 1.1's RTL; with them the view comparison (nine faults), the abstracts and the chain table, which
run in ``make check-cases``. The 16-lane bench passed (mask, workload, calibration, orders). The ECO netlist
was proved equivalent to the patched RTL inside ``make eco``.

Release 1.1, one run of every level on one commit
-------------------------------------------------

A clean clone of commit ``0a04306``, with an empty build folder, ran ``make -j3 signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=6 NUM_CORES=8`` from 14:43 to 16:17 UTC on 26 December 2026, and it
exited 0. ``make all`` built every level of both revisions; the slice was signed off once, then each top,
then the project's own checks of each revision, their bad-input cases and the hand-off folder. The lines
below are taken from the runs' logs, shortened; the own checks' lines give both revisions together::

   tdi_slice
   PASS  slack        ... setup/func/SS 0.017378 ns, hold/func/SS 0.028527 ns, hold/func/FF 0.010736 ns
   PASS  ir           drop/VDD 0.39671 %, drop/VSS 0.41957 % (at most 0.75), 2.94 mV at clkbuf_4_16__f_clk_core
   SIGNOFF PASS tdi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   heather_tdi-a
   PASS  slack        36 of 36 items passed: setup/func/SS 0.019729 ns (u_slice2/cal_req_valid to
                      g_channel[2].u_calibration.ram_address[3]), hold/func/SS 0.043956 ns,
                      hold/func/FF 0.005431 ns (samp3_data[34] to u_slice3/samp_data[34])
   PASS  clocks       16 of 16 items passed: port_skew/func/SS/clk_core 0.014668 ns (at most 0.037035)
   PASS  ir           drop/VDD 2.122 %, drop/VSS 1.8417 % (at most 2.25), 14.9 mV at u_slice0
   SIGNOFF PASS heather_tdi-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   heather_tdi-b
   PASS  slack        36 of 36 items passed: setup/func/SS 0.033997 ns (samp1_data[59] to
                      u_slice1/samp_data[59]), hold/func/SS 0.042021 ns, hold/func/FF 0.00584 ns
   PASS  clocks       16 of 16 items passed: port_skew/func/SS/clk_core 0.0088173 ns (at most 0.037035)
   PASS  ir           drop/VDD 2.1237 %, drop/VSS 1.8404 % (at most 2.25), 14.9 mV at u_slice0
   SIGNOFF PASS heather_tdi-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   own checks, each revision
   XCHECK PASS (rtl and synthesized netlist, power-up and scan exit, three seeds each)
   SCAN_SHIFT PASS: 20 of 20 chains shift intact, 46667 flops
   FLAT_TIMING PASS func SS: setup WNS 4.5, hold WNS 28.7 ps (A); setup WNS 11.1, hold WNS 25.3 ps (B)
   FLAT_TIMING PASS func FF: setup WNS 145.8 / 150.4, hold WNS 11.1 ps (A / B)
   ABSTRACT_M7 PASS: 0 of 3904 reserved tracks blocked (A and B)
   MACRO_POWER PASS: fakeregfile_128x64 minimum 3.400 mW (at least 1.5), fakeram_256x64 minimum 3.726 /
                     3.740 mW (at least 2.5)
   IR PASS (every run and sum, runs/heather_tdi_ir.rst)

   hand-off folder (MANIFEST: commit 0a04306, tree modified: the two top pictures that make all writes
   into runs/, and runs/signoff.csv renewed by --record)
   DROPIN PASS
   READBACK PASS (six lines: both tops and the slice, each in OpenROAD and in OpenSTA)

``make check-cases`` caught every bad input: four-state reset, scan shift, flat timing, reserved M7 tracks,
macro power, two of the drop analysis, the equivalence findings, read-back and three of the drop-in check
(twelve). The top's equivalence (``make equiv-top``, runs/equivalence.rst) passed in both revisions inside
``make all``. The record check was not applicable, since ``--record`` renews ``runs/signoff.csv``; the file
committed after the run holds its figures.

Two clean-clone runs came before it on the way to this release:

* Commit ``4badad3``: the slice passed (the same slice layout as above), revision B passed, and revision A
  failed one check, clocks (``port_skew/func/SS/clk_core: 0.056816 ns (at most 0.037035)``), which led to
  the RAM clock taps (runs/closure_outline.rst, Release 1.1). Its drop analysis passed every run with the
  new slice.
* Commit ``69ac04c``: every sign-off passed (A setup +18.2 ps, hold at FF +6.6 ps; B +31.2 / +10.5 ps), but
  the project's flat timing check failed revision A (``FLAT_TIMING FAIL func SS: setup WNS -12.2 TNS
  -488.6``), which led to the slice clock alignment and the ECO stage's settings of commit ``0a04306``.

Release 1.0, on the outline from the measured size
--------------------------------------------------

A clean clone of commit ``4aad03c`` ran ``make -j3 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=6
NUM_CORES=8``. ``make all`` built every level of both revisions from committed files, and the slice was
signed off whole::

   SIGNOFF PASS tdi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both tops failed one check, drc, on the 0.68 um M7 straps of that commit, every other check passing,
ir included::

   FAIL  drc          3 of 4 items passed, 2571 s
           fail rule/M7.W.2: 244 of 'Max. horizontal width of M7 : 640nm' at (644.38, 114.28) in heather_tdi ...
   SIGNOFF FAIL heather_tdi-a (not signed off): 28 passed; failed: drc; ...
   SIGNOFF FAIL heather_tdi-b (not signed off): 28 passed; failed: drc; ...

Commit ``25ef635`` narrows the straps to 0.64 um and changes nothing else that the build reads. In the same
clone, pulled to that commit, ``make all`` rebuilt both tops and their views and left the slice as it was
(no stage of the slice ran again), and the tops were then signed off whole with ``--record``. The project's
own checks, their bad-input cases and the hand-off folder ran after them (``/tmp`` script of plain make
targets: ``check-xcheck check-scan check-flat`` of each revision, ``check-abstract``, ``check-macro-power
check-ir`` of each revision, ``check-cases``, ``handoff-folder``). The lines below are the runs' own:

::

   heather_tdi-a
   PASS  slack        36 of 36 items passed: setup/func/SS 0.016151 ns (samp1_data[253] to u_slice1/samp_data[253]),
                      hold/func/SS 0.037706 ns, hold/func/FF 0.00886 ns (samp3_data[59] to u_slice3/samp_data[59])
   PASS  ir           2 of 2 items passed: drop/VDD 2.1223 %, drop/VSS 1.8419 % (at most 2.25), 14.9 mV at u_slice0
   PASS  drc          3 of 3 items passed, 2531 s
   SIGNOFF PASS heather_tdi-a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   heather_tdi-b
   PASS  slack        36 of 36 items passed: setup/func/SS 0.017303 ns (u_slice1/cal_req_valid to
                      g_channel[1].u_calibration.ram_address[3]), hold/func/SS 0.04048 ns, hold/func/FF 0.008891 ns
   PASS  ir           2 of 2 items passed: drop/VDD 2.124 %, drop/VSS 1.8407 % (at most 2.25), 14.9 mV at u_slice0
   PASS  drc          3 of 3 items passed, 2310 s
   SIGNOFF PASS heather_tdi-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   hand-off folder (MANIFEST: commit 25ef635, tree modified: the two top pictures that make all writes
   into runs/, and runs/signoff.csv renewed by --record)
   DROPIN PASS
   READBACK PASS heather_tdi of build/handoff/a in OpenROAD: 1478 pins in 3 Liberty views, 1476 ports ...
   (six READBACK PASS lines: both tops and the slice, each in OpenROAD and in OpenSTA)

The slice's figures of the first run stand: setup +20.7 ps at SS, hold +25.8 ps at SS and +10.6 ps at FF,
drop 0.53% / 0.67%. Of the project's own checks, the four-state reset, scan shift, flat timing, reserved M7
tracks in both abstracts and macro power passed at both revisions. The drop analysis passed every top run
and every sum of the two levels, and failed one run: the router's analyzer on the slice alone read VDD at
0.756% against 0.75% (``check_ir_slice_router`` in ``signoff/pending``, runs/heather_tdi_ir.rst). Every
check's bad-input case was caught: ``make check-cases`` reported eleven cases caught (four-state reset, scan shift, flat timing, reserved M7 tracks, macro power, two of the drop analysis, read-back and three of the drop-in check) and exited 0.

The record check was not applicable in these runs, since ``--record`` renews ``runs/signoff.csv`` instead of
comparing with it; the file committed after them holds their figures.

First full pass
---------------

The last whole run of each level, each with ``--record``: the slice on the layouts of commit ``48cecdb``, the top as below. The lines below are the runs' own verdict lines.

Slice
~~~~~

Revision A and revision B both pass every check that applies::

   SIGNOFF PASS tdi_slice-a: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tdi_slice-b: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top
~~~

Both revisions were run whole with ``--record`` on the layouts of commit ``7e02796`` (the sign-off
configuration of commit ``e4483cc``, which feeds each rail at the plan's bump points). Revision A's final
DEF is the one of the earlier run on commit ``7262444``, byte for byte; revision B's is new, with the
calibration RAM clock gates on near tree nets. Excerpts of the runs' own lines::

   heather_tdi-a
   OPEN  ir           0 of 2 items passed, 1061 s
           fail drop/VDD: 3.7117 % (at most 2.25), 26 mV at u_slice2 (487.902, 106.834) [open: tool: ...]
           fail drop/VSS: 4.4394 % (at most 2.25), 31.1 mV at u_slice1 (310.494, 106.055) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2643 s
   figures: ... power_mw=735.58 period_ns=0.7407 setup_slack_ns=0.042098 hold_slack_ns=0.001531 ... line_time_ns=379.98
   SIGNOFF OPEN heather_tdi-a (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

   heather_tdi-b
   PASS  slack        36 of 36 items passed, 54 s
   OPEN  ir           0 of 2 items passed, 489 s
           fail drop/VDD: 4.0761 % (at most 2.25), 28.5 mV at u_slice2 (487.902, 63.998) [open: tool: ...]
           fail drop/VSS: 5.0653 % (at most 2.25), 35.5 mV at u_slice1 (310.494, 62.366) [open: tool: ...]
           note: static, with ideal supplies: VDD at the 880 points of power.sources; VSS at the 684 points of power.sources
   PASS  drc          3 of 3 items passed, 2093 s
   figures: ... power_mw=736.08 period_ns=0.7407 setup_slack_ns=0.016041 hold_slack_ns=0.007122 ... line_time_ns=379.98
   SIGNOFF OPEN heather_tdi-b (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passes at both revisions. The ir item is open under the two 'tool:' rows of
``signoff/pending``: the analyzer puts each slice's current at the middle of each of its M6 supply pins,
and ``make check-ir`` stands in (``runs/heather_tdi_ir.rst``). The drc check ran the deck on a sample of
windows, 400 of 2,000 in A and 368 of 1,840 in B; markers in the rules that stock blocks break too (15 in
A, 14 in B) are not judged.

The earlier whole run of revision A (commit ``7262444``, grid fed over its M9 pins) read VDD 1.81% and VSS
2.49% and failed on ir and on a stale pending row.

From a clean clone
~~~~~~~~~~~~~~~~~~

A clean clone of commit ``69d8bce`` with an empty build folder ran ``make -j3 signoff NUM_CORES=8
SIGNOFF_CORES=4``: ``make all`` rebuilt every level of both revisions (the final DEFs equal those of the
runs above byte for byte), then the sign-off command ran at each level, slice first, without
``--record``, so that its record item compared the figures with ``runs/signoff.csv``::

   SIGNOFF PASS tdi_slice-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS tdi_slice-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN heather_tdi-a (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN heather_tdi-b (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Every figure, the drop included, equals the runs above. The same target then ran the project's own checks
of both revisions, which all passed (four-state, scan shift, flat timing, abstracts, macro power, drop
analysis), and each check's bad-input case, each of which failed as it must ("case caught" for the
four-state, scan, abstract, macro power, flat timing and drop checks). The make target ended without an
error; it cannot pass the design, since a SIGNOFF OPEN run exits 0.

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutant bars are met at every level (slice 29 of 30 and 19 of 20, top 29 of 30 and 19 of 20), but each
run leaves two survivors. ``runs/mutants.rst`` gives, for each, why no port can show it under the specification's legal inputs and which bench runs of mutated copies confirmed it:

* Slice, survivors 6 and 102: ``rtl/tdi_rf_128x64.sv`` line 20, ``~scan_mode`` stuck in the register
  file's write enable. The file may then be written under ``scan_mode``. Sums are cleared at the exit from
  scan mode and written before they are read, so no output shows it.
* Top, survivor 27: ``rtl/tdi_steering.sv`` line 72, ``merge_read[0]`` of long port 2 stuck at 1. The
  port's register files are then read in every cycle that completes a sum, whether or not that port's
  sum is merged. The extra read reaches no output.
* Top, survivor 94: ``rtl/tdi_calibration.sv`` line 77, ``ram_enable`` left at 1 by the core reset. The
  calibration RAM is then read while the reset is held; the word reaches no output.

Each adds a macro access that the specification does not ask for, which costs power and, in the first
case, breaks the rule that macros stay idle under scan. The sign-off bench may not reach inside the design
(the design check's bench/inside item failed on a trial with monitors at the macro pins), so a test for
these needs a bench of the macro access counts by its ports, or the own scan shift bench; neither exists
yet.
