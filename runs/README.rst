Runs
====

Release 3.0 rests on the last row, the clean-clone run of commit ``e03869c``, whose layouts are byte for byte the slice of the clean clone of ``c75f727`` and the tops of the development build of ``014fa3a`` (``speed_grade.rst``). Release 2.1 rests on the row of the clean-clone run of commit ``0218296`` with the frozen layers corrected; the run of ``09395e2`` before it was OPEN on the frozen M1 item, and the row before that is the first clean-clone run of release 2.1, which stopped in revision B's own checks. Release 2.0 rests on the row of commit ``796a7f2``; the row before that is the first clean-clone run of release 2.0, which failed one DRC rule in revision B. Release 1.2 rests on the row of commit ``05c92a8``, which also rebuilt release 1.1 byte for byte. Release 1.1 rests on the row before that, one clean-clone run of commit ``0a04306``; the three rows before that are the clean-clone runs that led there. Release 1.0 rested on the runs of commits ``4aad03c`` (slice) and ``25ef635`` (tops). One row a run that decided something. Setup and hold are worst slack at SS (hold also at FF) in ps, from the flow's own timing with estimated wires, or from sign-off where the stage says so; overflow is global-route overflow in tracks; DRC is the detailed router's marker count; area is standard-cell area in um2 (taps and buffers included), or utilization where a percentage is given. A dash is a figure that the stage does not give. The record of each run is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - level, revision
     - stage reached
     - WNS
     - TNS
     - hold SS / FF
     - overflow
     - DRC
     - area
     - record
   * - tdi_slice A, 190 x 178 um
     - placement
     - -45.7
     - -288
     - -
     - -
     - -
     - 30.0%
     - ``tdi_slice_sizing.rst``
   * - tdi_slice A
     - placement
     - -16.6
     - -32
     - +18.7 / -
     - -
     - -
     - 7,101
     - ``tdi_slice_sizing.rst``
   * - tdi_slice B
     - placement
     - -2.2 (scan enable -64.8)
     - -3,708
     - +18.7 / -
     - -
     - -
     - 7,085
     - ``tdi_slice_sizing.rst``
   * - tdi_slice A
     - clock tree
     - 0
     - 0
     - +19.7 / +9.6
     - -
     - -
     - 7,321
     - ``tdi_slice_sizing.rst``
   * - tdi_slice B
     - clock tree
     - 0
     - 0
     - +21.7 / +9.5
     - -
     - -
     - 7,292
     - ``tdi_slice_sizing.rst``
   * - tdi_slice A
     - detailed route
     - -
     - -
     - -
     - 18
     - 0
     - 44.0%
     - ``tdi_slice_sizing.rst``
   * - tdi_slice B
     - detailed route
     - -
     - -
     - -
     - 11
     - 0
     - 51.9%
     - ``tdi_slice_sizing.rst``
   * - heather_tdi A
     - placement
     - +62.1 (clk_link +208.0)
     - 0
     - +49.2 / -
     - 0
     - -
     - 2.9%
     - ``heather_tdi_a.rst``
   * - heather_tdi B
     - placement
     - +43.4 (clk_link +184.4)
     - 0
     - +51.2 / -
     - 0
     - -
     - 3.0%
     - ``heather_tdi_a.rst``
   * - tdi_slice A, scan stitched, core inset
     - sign-off, SIGNOFF PASS
     - +19.8
     - 0
     - +26.4 / +10.4
     - -
     - 0
     - 7,234
     - ``tdi_slice_final.rst``
   * - tdi_slice B
     - sign-off, 27 passed, record open
     - +21.0
     - 0
     - +16.7 / +9.4
     - -
     - 0
     - 52.6%
     - ``tdi_slice_final.rst``
   * - heather_tdi A, on the slice's final views
     - detailed route, sign-off checks in part
     - +42.1
     - 0
     - +13.8 / +1.5
     - 0
     - 0
     - -
     - ``heather_tdi_final.rst``
   * - heather_tdi B, on the slice's final views
     - detailed route
     - -4.8 (flow, scan_out in functional mode)
     - -
     - not reported / +13.2 (flow)
     - 0
     - 0
     - -
     - ``heather_tdi_final.rst``
   * - heather_tdi B, RAM clock gates on near tree nets
     - sign-off, 28 passed, ir open (tool rows)
     - +16.0 (flow +15.3)
     - 0
     - +51.2 (flow) / +7.1 (sign-off)
     - 0
     - 0
     - 58% (flow)
     - ``signoff_runs.rst``, ``heather_tdi_ir.rst``
   * - heather_tdi A, same layout, bump model
     - sign-off, 28 passed, ir open (tool rows)
     - +42.1
     - 0
     - +13.8 / +1.5
     - 0
     - 0
     - 59% (flow)
     - ``signoff_runs.rst``, ``heather_tdi_ir.rst``
   * - tdi_slice, 548 rows, one trunk a half at the columns' centroid
     - sign-off, stopped after ir failed (VSS 0.757%)
     - passed (figure not kept)
     - -
     - passed (figure not kept)
     - 0
     - 0
     - 52.8%
     - ``closure_outline.rst``
   * - tdi_slice, trunks at the middle height (commit ``6933ccd``)
     - sign-off, PASS (28 passed)
     - +20.7
     - 0
     - +25.8 / +10.6
     - 0
     - 0
     - 52.8%
     - ``closure_outline.rst``
   * - heather_tdi A, 848 rows, two M7 pairs of 0.544 um (commit ``ea6214e``)
     - sign-off, 29 passed, ir failed (VDD 2.29%)
     - +8.6
     - 0
     - +35.4 / +12.7
     - 0
     - 0
     - 61% (sign-off)
     - ``closure_outline.rst``
   * - heather_tdi B, 780 rows, same grid
     - sign-off, 29 passed, ir failed (VDD 2.29%)
     - +15.1
     - 0
     - +49.7 / +10.1
     - 0
     - 0
     - 66% (sign-off)
     - ``closure_outline.rst``
   * - tdi_slice, clean clone of commit ``4aad03c``
     - sign-off, PASS (28 passed)
     - +20.7
     - 0
     - +25.8 / +10.6
     - 0
     - 0
     - 52.8%
     - ``signoff_runs.rst``
   * - heather_tdi A and B, 0.68 um M7 straps (commit ``4aad03c``, clean clone)
     - sign-off, 28 passed, drc failed (M7.W.2, 244 and 238 markers)
     - passed
     - 0
     - passed
     - 0
     - 0
     - -
     - ``signoff_runs.rst``
   * - heather_tdi A, 0.64 um M7 straps (commit ``25ef635``, same clone)
     - sign-off, PASS (29 passed)
     - +16.2
     - 0
     - +37.7 / +8.9
     - 0
     - 0
     - 61% (sign-off)
     - ``signoff_runs.rst``, ``closure_outline.rst``
   * - heather_tdi B, same commit
     - sign-off, PASS (29 passed)
     - +17.3
     - 0
     - +40.5 / +8.9
     - 0
     - 0
     - 66% (sign-off)
     - ``signoff_runs.rst``, ``closure_outline.rst``
   * - tdi_slice, clean clone of commit ``4badad3`` (branch buffers on the M5 straps)
     - sign-off, PASS (28 passed)
     - +17.4
     - 0
     - +28.5 / +10.7
     - 0
     - 0
     - 52.9%
     - ``signoff_runs.rst``, ``heather_tdi_ir.rst``
   * - heather_tdi A, same run (revision B passed)
     - sign-off, 28 passed, clocks failed (port skew 56.8 ps)
     - passed (figure not kept)
     - 0
     - passed (figures not kept)
     - 0
     - 0
     - -
     - ``signoff_runs.rst``, ``closure_outline.rst``
   * - heather_tdi A and B, clean clone of commit ``69ac04c`` (buffered RAM taps)
     - sign-off, PASS (29 passed each); flat timing of A failed (setup -12.2 ps)
     - +18.2 / +31.2
     - 0
     - +34.6 / +6.6 (A), +39.4 / +10.5 (B)
     - 0
     - 0
     - 61% / 66% (sign-off)
     - ``signoff_runs.rst``, ``closure_outline.rst``
   * - tdi_slice, heather_tdi A and B, clean clone of commit ``0a04306``, one ``make -j3 signoff``
     - sign-off, PASS at every level (28, 29, 29 passed); every own check passes
     - +17.4 (slice), +19.7 (A), +34.0 (B)
     - 0
     - +28.5 / +10.7 (slice), +44.0 / +5.4 (A), +42.0 / +5.8 (B)
     - 0
     - 0
     - 52.9% (slice), 61% / 66% (sign-off, A / B)
     - ``signoff_runs.rst``, ``closure_outline.rst``
   * - tdi_slice_eco, heather_tdi_eco A and B (release 1.2), clean clone of commit ``05c92a8``, one ``make -j3 signoff`` with release 1.1
     - sign-off, PASS at every level (29, 30, 30 passed); every own check of the ECO build passes
     - +17.4 (slice), +19.7 (A), +34.0 (B)
     - 0
     - +28.5 / +10.7 (slice), +44.0 / +5.4 (A), +42.0 / +5.8 (B)
     - 0
     - 0
     - 7,373.7 um2 (slice, 60 cells added)
     - ``signoff_runs.rst``, ``eco_column_mask.rst``
   * - tdi_slice, heather_tdi A and B (release 2.0), clean clone of commit ``8e95017``, one ``make -j3 signoff``
     - sign-off PASS for the slice (29 passed) and A (29); B failed DRC (one V5 spacing error at a slice pin)
     - +19.4 (slice), +26.7 (A), +25.7 (B)
     - 0
     - +23.4 / +8.3 (slice), FF +9.7 (A), FF +4.6 (B); the tops' SS hold not kept
     - 0
     - 0
     - 52.2% (slice, spares counted)
     - ``release_2_0.rst``
   * - tdi_slice, heather_tdi A and B (release 2.0), clean clone of commit ``796a7f2``, one ``make -j3 signoff``
     - sign-off PASS at every level (29, 29, 29 passed); every own check passes in both revisions and every bad-input case is caught
     - +19.4 (slice), +26.0 (A), +25.7 (B)
     - 0
     - +23.4 / +8.3 (slice), +37.5 / +9.6 (A), +46.1 / +4.6 (B)
     - 0
     - 0
     - 52.2% (slice, spares counted; 7,507 um2 of 14,385 um2)
     - ``release_2_0.rst``, ``signoff_runs.rst``, ``spare_cells.rst``, ``flat_timing.rst``
   * - tdi_slice_eco, heather_tdi_eco A and B (release 2.1), clean clone of commit ``c5a7a7e``, fast-forwarded to ``cfccbb0`` (the pending list only) before its sign-off runs, one ``make -j3 signoff``
     - sign-off OPEN at every level (29 passed each; the slice's frozen M1 row, the tops' levels row); revision B's own checks stopped on the missing release 2.0 chain table, and the run was stopped
     - +19.4 (slice), +26.0 (A), +25.6 (B)
     - 0
     - +22.8 / +8.2 (slice), +37.5 / +9.6 (A), +46.1 / +4.6 (B)
     - 0
     - 0
     - 7,351.9 um2 (slice, 22 spares used, 0 cells added)
     - ``eco_clip.rst``
   * - tdi_slice_eco, heather_tdi_eco A and B (release 2.1), clean clone of commit ``09395e2``, one ``make -j3 signoff``
     - sign-off OPEN at every level (29 passed each; the slice's frozen M1 row, whose reason starts with 'tool:', and the tops' levels row); every own check of the ECO build passes in both revisions, every bad-input case is caught, and the release 2.1 hand-off's checks pass
     - +19.4 (slice), +26.0 (A), +25.6 (B)
     - 0
     - +22.8 / +8.2 (slice), +37.5 / +9.6 (A), +46.1 / +4.6 (B)
     - 0
     - 0
     - 7,351.9 um2 (slice, 22 spares used, 0 cells added)
     - ``eco_clip.rst``, ``signoff_runs.rst``
   * - tdi_slice_eco, heather_tdi_eco A and B (release 2.1), clean clone of commit ``0218296``, one ``make -j3 signoff``
     - SIGNOFF PASS at every level (30 passed each); every own check of the ECO build passes in both revisions, every bad-input case is caught, and the release 2.1 hand-off's checks pass
     - +19.4 (slice), +26.0 (A), +25.6 (B)
     - 0
     - +22.8 / +8.2 (slice), +37.5 / +9.6 (A), +46.1 / +4.6 (B)
     - 0
     - 0
     - 7,351.9 um2 (slice, 22 spares used, 0 cells added)
     - ``eco_clip.rst``
   * - tdi_slice (release 3.0, 666.6 ps), trial 1 with release 2.0's scripts
     - detailed routing, not closed
     - +2.0 after the tree
     - 0
     - - / +9.7
     - 0
     - 24
     - 7,786 (54.1%)
     - ``speed_grade.rst``
   * - tdi_slice (release 3.0), attempt 2: scan_en on the shift period, shared ties, finer clock lead
     - final; sign-off slack, clocks, electrical, sdc
     - +15.7 (sign-off)
     - 0
     - +24.9 / +9.9 (sign-off)
     - 0
     - 0
     - 7,538 (52.4%)
     - ``speed_grade.rst``
   * - tdi_slice (release 3.0), port delays from the starting point, sample chains held, clock gates on straps
     - final; sign-off slack, clocks, electrical, sdc, power, ir
     - +16.0 (sign-off)
     - 0
     - +23.5 / +6.8 (sign-off)
     - 0
     - 0
     - 7,573 (52.6%)
     - ``speed_grade.rst``
   * - heather_tdi A (release 3.0), release 2.0's scheme on release 2.0's slice
     - routed, ECO stage
     - -6.3
     - -
     - -5.9 / -7.8
     - 0
     - 0
     - -
     - ``speed_grade.rst``
   * - heather_tdi A (release 3.0), slice trunk, LVT register trees, extraction-rule estimates, release 3.0's slice
     - final
     - +7.8
     - 0
     - +13.4 / +0.6
     - 0
     - 0
     - 3.6% SLVT, 647 hold buffers
     - ``speed_grade.rst``
   * - heather_tdi B (release 3.0), the same
     - final
     - -1.8 (line strobe)
     - -1.8
     - +17.0 / -4.9 (line strobe)
     - 0
     - 0
     - 1,091 hold buffers
     - ``speed_grade.rst``
   * - tdi_slice (release 3.0), two knee sets, strap search widened
     - final; sign-off slack, clocks, electrical, then power and ir
     - +8.0 (sign-off)
     - 0
     - +26.1 / +8.4 (sign-off)
     - 0
     - 0
     - ir FAIL: VSS 0.587% at a leaf buffer by a row's end
     - ``line_state.rst``, ``speed_grade.rst``
   * - tdi_slice (release 3.0), leaf buffers by a row's end on the straps
     - final; sign-off slack, power, ir
     - +7.3 (sign-off)
     - 0
     - - / +8.4 (sign-off)
     - 0
     - 0
     - ir 0.446% VDD, 0.459% VSS; 13.5% SLVT
     - ``speed_grade.rst``
   * - heather_tdi A (release 3.0), two-knee-set RTL, line strobe as before
     - final; sign-off slack
     - +16.0 (sign-off)
     - 0
     - +4.6 / +1.0 (sign-off)
     - 0
     - 0
     - -
     - ``speed_grade.rst``
   * - heather_tdi B (release 3.0), the same
     - final; sign-off slack
     - +3.5 (sign-off, line strobe)
     - 0
     - +20.2 / -2.4 (sign-off, line strobe)
     - 0
     - 0
     - -
     - ``speed_grade.rst``
   * - heather_tdi A (release 3.0), line strobe clock branch, branch nets named like their buffers
     - final; sign-off slack
     - -20.9 (sign-off, line strobe)
     - -20.9
     - -
     - 0
     - 0
     - -
     - ``speed_grade.rst``
   * - heather_tdi A (release 3.0), line strobe clock branch, commit ``fe218b3``
     - final; sign-off slack, clocks, parasitics; flat timing
     - +18.4 (sign-off)
     - 0
     - +15.3 / +12.9 (sign-off)
     - 0
     - 0
     - -
     - ``speed_grade.rst``
   * - heather_tdi B (release 3.0), the same
     - final; sign-off slack, clocks, parasitics; flat timing
     - +8.5 (sign-off, line strobe)
     - 0
     - +12.8 / +7.3 (sign-off)
     - 0
     - 0
     - -
     - ``speed_grade.rst``
   * - tdi_slice (release 3.0), clean clone of ``c75f727``
     - final; sign-off, SIGNOFF PASS
     - +7.3 (sign-off)
     - 0
     - +22.7 / +8.4 (sign-off)
     - 0
     - 0
     - 7,792 (54.2%); 13.5% SLVT
     - ``speed_grade.rst``
   * - heather_tdi A and B (release 3.0), clean clone of ``c75f727``
     - final; sign-off stopped after slack and crossings
     - +22.5 (B, line strobe)
     - 0
     - -2.8 / +0.9 (B, line strobe, sign-off)
     - 0
     - 0
     - 110 unlisted crossings in shift, A and B
     - ``speed_grade.rst``
   * - heather_tdi A (release 3.0), line strobe centred with a hold margin, development build of ``014fa3a``
     - final; sign-off 28 passed, then levels, power, ir; make checks
     - +11.5 (sign-off)
     - 0
     - +11.8 / +6.4 (sign-off)
     - 0
     - 0
     - 3.9% SLVT
     - ``speed_grade.rst``
   * - heather_tdi B (release 3.0), the same
     - final; sign-off 28 passed, then levels, power, ir; make checks
     - +11.7 (sign-off, line strobe)
     - 0
     - +6.0 / +3.9 (sign-off, line strobe)
     - 0
     - 0
     - 4.3% SLVT
     - ``speed_grade.rst``
   * - tdi_slice, heather_tdi A and B (release 3.0), clean clone of ``e03869c``
     - final; sign-off, SIGNOFF PASS at every level; make checks, check-cases, hand-off folder
     - +7.3 (slice), +11.5 (A), +11.7 (B, line strobe) (sign-off)
     - 0
     - +22.7 / +8.4 (slice), +11.8 / +6.4 (A), +6.0 / +3.9 (B, line strobe) (sign-off)
     - 0
     - 0
     - 7,792 (54.2%); 13.5% (slice), 3.9% (A), 4.3% (B) SLVT
     - ``speed_grade.rst``
