Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pins against the floorplan, timing across levels and corners, clocks, power and the design's own hazards. Every fault below was shown with a failing case and fixed in the plan. Rows R1 to R21 come from the first round, S1 to S4 from a second reading, and O1 to O4 from a reading of the outline that the plan derives from the first full pass. Rows E1 to E5, in a table of their own, come from a reading of the column-mask ECO after release 1.1. Rows B1 to B4 come from a reading of release 2.0, the base-layer spin with spare cells, and are lettered B because S1 to S4 name the second reading's rows above. Rows C1 to C6 come from a reading of release 2.1, the metal-only ECO for clipped pixels, and row C7 from the reading of its sign-off report. Rows D1 to D7, in the last table, come from a reading of release 3.0, the 1.5 GHz speed grade.

Bench runs are named by their ``+test`` value, model runs by their ``make model`` name, and cases by their file in ``tests/cases/``. A check marked planned is not built yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Columns 10, 20, 30, 11: column 11 reads its word on the edge where column 10's update is written. Forwarding compared whole columns, found nothing and used the undefined read word. A cycle model of the plan gave 938 wrong pixels in 19,968.
     - serious
     - Forward whole 64-bit words. Every update in flight carries both halves, the key is column bits 8 to 1, and the youngest match replaces the read data.
     - Bench orders (partner columns and one column 1 to 4 cycles apart, both orders) and random. Model runs port, port_half_key and port_half_write. Cases port_half_key.txt and port_half_write.txt.
   * - R2
     - Order 0, 256, 1, 257: the key left out column bit 8, so column 256 took column 0's pending word.
     - serious
     - The key is column bits 8 to 1, macro select included.
     - Bench orders (0, 256, 1, 257 over a whole line). Model run port_no_macro_bit. Case port_no_macro_bit.txt.
   * - R3
     - A saturated L below K1 (one stage at 1023, the rest at 100) matched two merge rules, and an unsaturated L above K2 (every stage at 1000) matched none, with a blend weight above 1 that wrapped.
     - serious
     - The rules apply in a fixed order (saturated or L >= K2, then L <= K1, then the blend with its weight clamped to 0..1). K1 < K2 <= 28,644, G is U8.8, the linear value is 20 bits, and the dark offset comes off as L - 28D and S - 4D.
     - Reference model self-test. Bench knees and random, whose sample levels cover every merge rule and compander segment.
   * - R4
     - A core reset alone cleared the write Gray pointer while the read side kept 5, so the link sent stale words with old start-of-line flags. A link reset alone cleared the read pointer while writes went on, which overran the FIFO and replayed old words.
     - serious
     - Both resets are synchronized, and the FIFO pointers are cleared only while both are low. After a reset of one side the read side discards the words left by stepping its Gray pointer, and the write side drops words until the link side reports that it runs with an empty FIFO and a line starts. The minimum reset length covers both synchronizers and that handshake.
     - Bench reset_core, reset_link and reset_both (mid-traffic with words in the FIFO, at the minimum length, at several clock phases, first access after release).
   * - R5
     - A knee packet reached slice 0 several cycles before slice 3 while the old line's last beats were still in the merge, so one pixel could use the old K1 with the new reciprocal and wrap to a bright value.
     - serious
     - Knee and curve packets write shadow registers, which become active for the first beat of the next line, in every slice from its own stream.
     - Bench knees (a knee or curve packet in every header during traffic). Model runs packet, packet_decode_4, packet_decode_7, packet_decode_8 and packet_one_set.
   * - R6
     - The calibration macro has no write mask, so a one-column packet overwrote its partner. Under sustained traffic the only read-free cycle is the header beat, which the decoded write could not reach in time.
     - serious
     - Packets write whole column pairs and wait in a queue for a read-free cycle. The queue rule is stated in port cycles, and the packet model shows that three places hold every beat order, so nothing is dropped.
     - Bench calibration (a packet in every header, groups of up to 64 header beats). Model runs packet and packet_queue_depth. Case packet_queue_depth.txt.
   * - R7
     - The slice was sized from synthesized area. 9,500 um2 at 52% left room for 8% growth, while this kit grows 20 to 40% to the routed layout, and revision B then reached 65 to 76%.
     - serious
     - Size from the routed area (1.3 times synthesis): a slice of about 190 x 178 um and a block of about 800 x 244 um. Revision B takes 4 um from the top band and 16 um from the slices and ends near 60%.
     - Floorplan check (utilization) on the routed slice of both revisions. Die area goal added at RTL freeze.
   * - R8
     - The macros put 1.8 W/mm2 on the slices. With one source point a bump at a 50 um pitch the drop at the top came to about 3%, over a 2% share.
     - serious
     - Split the limit as 0.75% in the slices and 2.25% at the top. Bumps are source points along the M9 straps under 16 um pads at a 50 um pitch, with dense M8 and M9 straps.
     - Sign-off ir at both levels, with the bump model as its sources at the top. Early drop analysis on the top's floorplan grid (make check-ir-early, in CI) and the own drop analysis on the final layouts (make check-ir, which fails on make check-ir-case). Sign-off's top drop is open with a tool row in signoff/pending, where the own analysis stands in (runs/heather_tdi_ir.rst).
   * - R9
     - The lane rule kept 32 lanes up to 110,000 cells, beyond the nearest-size rule.
     - minor
     - Choose 32 or 16, whichever gives the slice nearer 65,000 cells. Only the sign-off capacity may take it below 16.
     - Cell counts of the first synthesis, recorded in runs/ with the choice.
   * - R10
     - Early macro clocks keep only half their offset at FF, where the 50 ps macro hold is unchanged. A 40 to 60 ps offset at SS left -7 to +12 ps at FF.
     - minor
     - At least 40 ps of offset at FF, and one hold buffer a macro input kept in the area plan.
     - Sign-off hold at FF on the routed slice. Hold buffer count in the run record.
   * - R11
     - The merge and compander need about eight stages, not five. The strobe lead referred to the header beat in one place and the sample beat in another, with no upper bound, and the four pixel buses reached the gather with different latencies.
     - minor
     - Merge at E6 to E13 with a stated latency. The index is taken at the first header beat after line_start, the lead is bounded at 64 cycles, and slice-to-gather latencies are equal.
     - Every bench run checks each pixel word and its delivery deadline. Bench strobe (leads of 8 and 64 with 1, 3 and 8 header beats).
   * - R12
     - Sign-off adds power.macro_mw to the Liberty power, which with free-running clocks is 7.4 mW a 1R1W macro and 3.8 mW a 256x64. A slice would carry 266 mW of macro power instead of 54.
     - serious
     - Gate each macro clock per access (about 1.9 mW a macro) and set no power.macro_mw. Our own analysis with the required figures runs beside sign-off's, and any difference is listed.
     - Sign-off power and ir on the workload's activity. Own drop analysis with 1.5 and 2.5 mW a macro at both levels (make check-ir, runs ``*_required``).
   * - R13
     - In revision B the top band is as tall as the calibration macros, which block M1 to M4. With whole header beats sent west, about 1,000 wires had to pass the westmost macro on M5 and M6.
     - minor
     - Only the 80-bit packet word goes north. Buses pass the macros on M5 and M6 or beside them, and their widths are stated.
     - Global route of revision B's top without overflow (CI flow).
   * - R14
     - There was no clock budget between the levels. The top's mean arrival left out the slices' registers, which on this kit landed 85 ps after the top's, and the sample budget was not split between top and slice.
     - serious
     - Feed each slice's clock pin early by its insertion delay from views written one corner a session, without set_driving_cell. Each slice port's delay is the top's budget less the top's share.
     - Flat timing of both levels at SS and FF in both modes (make check-flat, which fails on its case with 700 ps of added uncertainty). Slice clock pins and their registers against the top's in each top timing report.
   * - R15
     - Channels of 12 um between slices leave rows under 14 um, which get no taps, so any cell placed there breaks the tap rule.
     - minor
     - Those channels are routing channels with a placement blockage, and the plan names the channels that the 12 um bound governs.
     - Sign-off placement (taps). Floorplan check (channels, keep-outs).
   * - R16
     - With two header beats and a 4-cycle broadcast, a strobe 5 cycles ahead of the first sample beat was legal, but the slice took the index at the first header beat and steered the whole line as t - 1. Line t - 32 came out twice, t - 31 never, and the beat count still read 512. A missing or doubled strobe did the same without notice.
     - serious
     - One contract: the lead over the first header beat is at least the broadcast latency plus one, at most one start is pending, and a header group without a start or a second strobe sets a sticky error with a stated outcome.
     - Bench strobe (both lead bounds with several header beats, a missing strobe, two strobes in one line).
   * - R17
     - A line of 511 beats shifted every later output line by four pixels, and a line with one column twice and another missing passed the beat count.
     - minor
     - Every output line starts on a word boundary. The slice also checks that the column indices add up to 130,816, and drops beats between a reset release and the first header.
     - Bench lines (short, long and duplicate-and-missing lines).
   * - R18
     - Shifting a 0 through scan flops in the reset path asserted the internal reset mid-shift, and chain flops on the calibration enables wrote random words. The return to functional mode was undefined.
     - serious
     - Under scan_mode the resets come from the pins and the macro enables are held off, with chains for each clock domain. The exit lowers scan_en, holds both resets low for at least 8 cycles of each clock with scan_mode still high, and then lowers scan_mode, so that the core reset empties the calibration write queues while the macros are still held off.
     - Own scan shift simulation through every chain on the final netlists (make check-scan, which fails on case scan_chain_cut.v) and four-state simulation of the reset and the mode exit (make check-xcheck, scenarios power_up and scan_exit). Floorplan check (scan chains).
   * - R19
     - The slices left reset 0 to 4 cycles apart, so a header beat in that window reached slice 0 and not slice 3.
     - minor
     - Equal reset pipeline depth to every slice and a stated release cycle for each unit. Knee and curve defaults after reset, and calibration kept across a core reset with its enables cleared synchronously.
     - Bench reset_core (strobe and CAL header in the last ignored and the first taken cycle after release) and reset_both.
   * - R20
     - One decoder at the west end put every slice's header wires across the top band, and in revision B about 1,250 wires had to pass the westmost calibration macro.
     - minor
     - One decoder channel above each slice, one-beat packets that fit a 16-lane beat, shared registers written from slice 0 only, and a hardware set winning over a packet clear.
     - Global route of revision B's top. Bench calibration, knees and lines (packets in every header position, a CONTROL packet in slice 1).
   * - R21
     - The reserved M7 pattern was counted from the block's west edge, but the chip places four copies. With a width that is not a multiple of the 12.288 um group, one abstract's reserved tracks cannot all fall on the chip's.
     - minor
     - The die width is a multiple of 12.288 um, and the integration notes place each copy on the chip's group grid.
     - Floorplan check (outline width, reserved wires) on both revisions' final layouts.
   * - S1
     - A core reset asserted asynchronously can corrupt the calibration RAM. The queue pointers and the address and enable registers may capture a changing value in the cycle of the reset.
     - serious
     - Both reset edges are synchronized and every register is reset synchronously, so the RAM's inputs come only from registers that change on clock edges. A write in progress completes or does not start.
     - Bench reset_core (reset lowered part way into a cycle in mid-traffic). Four-state reset check (make check-xcheck) on the RTL and the synthesized netlists.
   * - S2
     - A reset of one clock domain can send a corrupt word on the running link, because the pointers are cleared at different times and the output registers sample a changing empty flag.
     - serious
     - Synchronized resets, and pointers cleared only while both resets are low. The read side discards by stepping its Gray pointer one word a cycle, and the write side drops words until the link side reports that it runs with an empty FIFO.
     - Bench reset_core, reset_link and reset_both (outputs must change only on clk_link edges). Sign-off clock-domain crossings.
   * - S3
     - The routing obstructions over the reserved M7 tracks can end up in the delivered abstract as OBS and close the tracks at chip level.
     - serious
     - Remove the reservation obstructions before the abstract is written.
     - Abstract check (make check-abstract) of both revisions' LEF abstracts for open reserved tracks from the south to the north edge; it fails on case abstract_m7_blocked.lef and waits for the abstracts. Floorplan check (reserved obstructions) on the layout.
   * - S4
     - At 16 lanes the Liberty power falls to about 0.9 mW a 1R1W macro, under the required 1.5 mW, so a grid can pass sign-off's drop and still fail the requirement.
     - serious
     - Our own drop analysis runs at both levels with at least 1.5 mW a 1R1W macro and 2.5 mW a 256x64 macro, whatever sign-off's figure, and must pass.
     - Own drop analysis at both levels with 1.5 mW a register file and 2.5 mW a calibration RAM (make check-ir, run by make signoff), beside make check-macro-power.
   * - O1
     - The outline's utilization was taken over the whole slice, but the core stops two rows short of the north and south edges. A slice of 147.15 um is then at 52.6%, not 52%.
     - minor
     - Revision A's slice is held to 52% within one point, measured over the core. A slice of 548 rows (147.96 um) gives about 52% and stays under the die area goal.
     - Floorplan check (utilization target, 52.8% on the routed slice), which fails on case check_floorplan_bad.
   * - O2
     - With revision A at 848 rows, a revision B of 781 rows gives up 7.90% of the height, and the die area goal passes it.
     - minor
     - Revision B has at most the floor of 0.92 times revision A's rows, 780 rows (210.6 um).
     - Floorplan check of revision B against revision A's layout (outline width and height in rows), which fails on case check_floorplan_bad. Drop-in check of both abstracts.
   * - O3
     - The side pin band of 198 to 222 um put east and west pins above revision B's new north edge at 210.6 um.
     - minor
     - East and west pins stand from 166 to 208 um, in the top band that both revisions share.
     - Floorplan check (pin sides and band, pins against the other revision). Drop-in check of both abstracts.
   * - O4
     - The slice row needs 57 M7 groups, not 61, and the smaller die carries fewer bumps (about 56 VSS pads in revision B), which leaves little margin under the top's 2.25% share.
     - minor
     - The plan gives 61 groups for the 3.3:1 ratio. The early drop analysis runs again on the new floorplan of both revisions before routing. It read 1.97% on VSS in revision A with one pair of M8 and M9 straps a pitch, so both layers now take two pairs.
     - make check-ir-early on both revisions' floorplans (0.66% on VSS with the new grid). Own drop analysis and sign-off's ir on the routed top.

Column mask ECO
---------------

The plan of the ECO (*Plan of heather-tdi* at commit ``05c92a8``, section ECO after release 1.1: column mask) was read against release 1.1's layout and timing before the ECO was built. The ECO's own checks named below (the mask hold check, the view and abstract comparisons, the ECO's equivalence and its chain table) run from that commit, which builds release 1.2. Release 2.0 has the mask in its source, and the bench's ``mask`` run and the scan shift check cover it there.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``cal_rsp_data[26]`` and ``[58]`` are unread in release 1.1, so no flow ever timed the eight paths from the top's calibration registers into them. At FF the slices' registers are clocked 24 to 38 ps after the top's (17.6 to 29.5 ps in revision B), and a slice padded only against its own minimum input delay of 0 could leave these paths short of hold at the top, where no buffer can go.
     - serious
     - The ECO's slice constraints give the two pins a minimum input delay of -20 ps, derived from the offset, and the slice's own hold buffers (five a pin) count in the cell budget. The top's hold at FF on the eight paths is read before the slice is closed.
     - make check-mask-hold in both revisions (at least 5 ps; it fails on release 1.1's slice view, which times none of the paths), and sign-off's slack check of both ECO tops.
   * - E2
     - The top rests on the slice's boundary with less margin than the slice's own slack: flat setup +4.5 ps at SS in revision A, top hold +5.4 ps at FF. New leaf loads or a rerouted net near a boundary register can move a view arc by several ps and pass every slice target.
     - serious
     - Every old arc of the ECO slice's SS, TT and FF views and its insertion delay stay within 2 ps of release 1.1's. New registers take no leaf clock net of a boundary register, and no scan chain opens next to one.
     - make compare-views-eco (scripts/compare_views.py, which fails on the nine faults of its case, make check-compare-views-case), flat timing of both revisions on the ECO build, and sign-off of both ECO tops.
   * - E3
     - Gating the operands of the last add takes 68 gates, over the 64-cell budget, on D inputs at the end of the slope product path, and the pixel register's inputs end the long product add.
     - serious
     - The mask clears the inputs of the plain copies ``select_linear`` (20 bits) and ``distance_base`` (12 bits), so the distance, the products and the pixel are 0 whatever the knee.
     - Bench mask (masked pixels in all eight segments, with saturated long and short sums, at K1 and K2), the model's self-test, equivalence of the ECO netlist with the patched RTL, and sign-off's cells_added goal.
   * - E4
     - Release 1.1's chains all have an even length, so none inverts through the QN-only scan flops. An odd number of new registers makes a slice chain odd, against the polarity and length that a release 1.1 test program expects.
     - minor
     - The integration notes give every chain's length and whether it inverts after the ECO.
     - Scan shift check on the ECO netlists of both revisions and the chain table (make chains-eco, which fails on its case, make check-chain-table-case).
   * - E5
     - The slice's abstract copies its M4 to M6 shapes within the north edge band. Pins 26 and 58 had no internal wire in release 1.1, so a via that the ECO route drops at their access points would change the LEF and could meet a top wire in the flat GDS.
     - minor
     - The new nets leave the pins on the pin's own M5 track, and the ECO script fails if a wire of those nets lies in the band off that track.
     - make check-abstracts-eco (the ECO slice's LEF and both tops' LEFs equal release 1.1's; it fails on its case, make check-abstracts-eco-case), and sign-off's DRC of both ECO tops.

Base-layer spin with spare cells
--------------------------------

*Plan of heather-tdi*, section Spare cells, with the new sizes of its section Derived sizes, was read with the requirements and the kit's cell views before release 2.0 was built.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The column mask done in metal needs 9 registers and 32 clear gates of the form x AND NOT m beside the compander registers. A group gives 2 registers and at most 4 such outputs, so 8 groups are needed. Twelve groups spread evenly over the 165 um north band put 2 or 3 in that corner, and the rest stand up to 100 um away, about 6.5 kohm and 35 fF a round trip, which costs 100 to 150 ps a bit at SS on paths that had room only because they were short.
     - serious
     - The north band gets 16 groups. Eight of them stand in a cluster within about 20 um of the merge and compander registers (16 registers and 32 clear gates), and the other eight spread over the calibration response and header logic.
     - Spare check on the final DEF (every group at its designed point within 5 um, make check-spares; every spare of release 2.0 stands exactly on its point). The column mask mapped onto the clustered spares as a trial, with its wire lengths (``runs/spare_cells.rst``): it fits in the eight groups, with a median connection of 25 um.
   * - B2
     - The channel groups stand at a quarter, a half and three quarters of the 134.4 um macro column, about 2 um from the ``rclk`` and ``wclk`` pins of the nearest register files. A spare flop put on the clock net nearest it would take a register file's gated clock, which runs only on that macro's accesses and 40 to 80 ps early, and a register built from it in a metal-only ECO would lose data and setup.
     - serious
     - Spare flops join the root net of their region's functional clock (``clk_core``, or ``clk_link`` beside the link FIFO) before the tree is built, so they land on an ungated register leaf. The spare check fails on a gated or macro clock, and the spare map records each flop's clock net.
     - The spare check's clock rule and its bad-input case, a spare flop moved onto a register file's gated clock (make check-spares-case). Sign-off timing of both levels.
   * - B3
     - The slice has five logic channels (9 x 8.36 um of macro and 5 x 18.06 um of channel across 165.564 um), and twelve channel groups at three heights fill only four of them. A change in the fifth channel's ports or forwarding would reach 26 to 35 um across macro columns on M5 and M6 alone.
     - minor
     - Three groups in each of the five channels, fifteen in all. The placement script finds the channels from the macro columns and stops if the channel groups do not number three a channel.
     - The spare check's group list (15 channel groups, ``ch0a`` to ``ch4c``).
   * - B4
     - The plan gave the slice's new utilization as 53.4% and 52.7% without a basis. From the first full pass's 7,400 um2 the figures would be 52.6% and 51.9%, and the floorplan check would be judged against a wrong value.
     - minor
     - The basis is release 1.1's routed slice, 7,521 um2 of cells in 14,206 um2 (52.9% at 548 rows). With the mask and 39 groups that gives about 53.5% at 548 rows and about 52.8% at 552 rows.
     - Floorplan check of the routed slice's utilization with the spares counted (make check-floorplan-slice): 52.2% in release 2.0 (7,507 um2 of 14,385 um2, of which the spares are 71.6 um2 or 0.5 points), below the 52.8% estimate because the other cells came to 7,435 um2, 86 um2 under release 1.1's with the mask included (where the layout saved them was not traced).

Metal-only ECO for clipped pixels
---------------------------------

*Plan of heather-tdi*, section Release 2.1: clipped pixels, was read with release 2.0's netlist, spare map and test scheme before the ECO was built.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The clip registers are spare flops with SE tied low, so they load D on every shift clock. At capture the last one holds the entry term of four clocks earlier, which the pattern bits in ``partial_short_flag`` and ``partial_mask`` set, and ``distance_base`` captures 4095 where release 2.0's response expects the selected base. New patterns would not help, because non-scan flops are X to test generation.
     - serious
     - ``scan_mode`` clears the clip at its entry with the mask, so the four registers hold 0 from the fourth clock in scan mode and every capture is release 2.0's. The interface and integration notes say that scan does not test the clip logic.
     - make check-clip-scan-eco: the scan shift simulation of the ECO netlists with the clip registers' state checked at 0 from the fourth clock under ``scan_mode``, and its case (a netlist whose first clip register ignores ``scan_mode``). The chain table of the ECO build against release 2.0's (make chains-eco). Sign-off fault ``clip_in_scan_mode``.
   * - C2
     - The ECO starts from a rebuilt release 2.0 database, and ``[frozen]`` compares the result with that rebuild. A rebuild that differs from the handed-over slice by one placed buffer passes every check, and the metal is drawn for a base that was never made.
     - serious
     - The ECO stage first compares its start with release 2.0's hand-off, committed as ``eco/release_2_0_handoff.txt``, and stops on any difference.
     - make eco-start-check and its cases (a cell moved by one site, one M2 shape moved, a missing GDS), each seen to fail.
   * - C3
     - The new paths' hold at FF was only to be reported. A chain hop between spare flops on different leaves, closed at +3 ps in the slice alone, can read negative in the flat run or with the frozen top's offsets, and no cell can be added then.
     - serious
     - Every new path has at least +5 ps of hold at FF in the slice's own timing. The four clip registers share one clock leaf, and any delay goes on the clip net before its fanout, from the cluster's spares.
     - make check-clip-hold (every path through an ECO cell, setup at SS and hold at SS and FF) and its case. Flat timing of both revisions with the clip paths reported (make check-flat-eco). Slice sign-off slack.
   * - C4
     - Every changed net was to be routed afresh on V1 to M4. The QN net of ``partial_short_flag``, the true ``select_mask`` net and a ``scan_mode`` net already have M5 and M6 segments (``upper_shapes.tsv``), and destroying and rerouting them removes shapes on frozen layers.
     - serious
     - A net that gains a load keeps its whole wire and gets a branch from a segment of its own on M2 to M4. A net that loses a pin loses only what served that pin. The shapes above M4 on every touched net are listed first.
     - Sign-off ``[frozen]`` layers on the ECO slice. make check-wiring-eco, the comparison of every net's wiring with release 2.0's, and its cases.
   * - C5
     - The spare check was to fail where a used spare is still tied, but the clip flops keep SE and SI tied by design, and a gate used with one input on the tie net does the same, so the check would fail on a correct ECO.
     - minor
     - The ECO list names the inputs that each used spare uses. Only those must be connected, and every other input stays on its tie net.
     - make check-spares-eco and its cases (a named input still tied, an unlisted spare with a load).
   * - C6
     - The plan counted one cell a bit for x OR c. No cell of a group makes that from a true x alone, so where synthesis built the mask's clear as AND2(b, NOT m) each bit takes two cells and uses up the inverters that hold repair needs.
     - minor
     - The gate count is set from the drivers of the twelve ``distance_base`` D pins in release 2.0's netlist. They are NOR2(NOT b, m), so one AOI22 or OAI22 a bit forms (b AND NOT m) OR c from the same nets, and 22 spares serve the whole ECO.
     - The ECO's list of used spares and the spare map's count left in each group (make check-spares-eco).

Sign-off report of release 2.1
------------------------------

Release 2.1's sign-off report from the clean-clone run of commit ``09395e2`` was read against *Plan of heather-tdi*, section Release 2.1: clipped pixels.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - C7
     - The plan held M1 in the slice's ``[frozen]`` layers. Sign-off counts a via under every listed layer that it has a shape on, and a V1 via (``VIA12``) has an M1 enclosure. Every pin of the spare gates is on M1 alone, so each V1 via that the ECO adds or removes on a spare's pin is an M1 change (53 in sign-off's count), and no ECO on these spares can pass. Release 2.1's slice was left SIGNOFF OPEN on that item, under a pending row that put the fault on the command.
     - serious
     - The ``[frozen]`` layers are V4, M5, V5 and M6, and ``base_layers`` with the rest of the table is kept. A layer-by-layer XOR of release 2.0's and release 2.1's slice GDS states which masks the ECO changes, with M1's enclosure area among them, and the wiring comparison counts each V1 via's M1 enclosure as an M1 shape.
     - Sign-off of the ECO slice and both tops from a clean clone. make check-gds-xor-eco, the XOR of both slice GDS files by layer, which fails on its case (one M5 shape moved, make check-gds-xor-eco-case).

Speed grade at 1.5 GHz
----------------------

The plan of release 3.0 (*Plan of heather-tdi*, section Release 3.0: 1.5 GHz speed grade) was read before its synthesis. The register-to-register budget (about 614 ps), the sample and strobe ports at the new period, the pixel stream, the register files' write side, the link rate, the line time, resets, scan shift and the bench were worked through without a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The slice holds 7,507 um2 of cells in a fixed outline, and the plan called anything over 52% a miss, which release 2.0 already is (52.2%). Under the floorplan check's one-point rule the ceiling is 7,624 um2, about 117 um2 for the grade and the clip. Vt swaps cost no area here and return none, and SLVT launch flops into the register files or on shift-only paths bring back hold buffers of about 380 um2 a slice.
     - serious
     - The rule is 52% within one point. Setup is closed with Vt before any upsizing, only downsizing counts as recovery, launch flops into the register files and shift-only paths stay RVT, and the register files' clock lead covers their hold at FF with OCV. A trial placement and hold repair at 666.6 ps reports cell area by class before the RTL freeze.
     - make check-floorplan-slice on the trial and final slices. Cell area by class in ``runs/speed_grade.rst``.
   * - D2
     - The slice's gap was given as 74 ps. At +19.4 ps and 74.1 ps less period it is about 55 ps, the tops need about 48 ps, and the boundary paths, at +13.1 ps and +9.9 ps flat, about 64 ps. The slice's port delays were derived at 740.7 ps, and nothing split the lost 74 ps of each boundary path between the levels.
     - serious
     - Flat timing at 666.6 ps on release 2.0's routed databases is the starting point. Every slice port delay is derived again from the top's measured share and the slices' clock offset at SS and FF, and the slice, each top and the boundary are budgeted apart.
     - Flat timing of both revisions at 666.6 ps on release 2.0's layouts (``runs/speed_grade.rst``, section Starting point) and on release 3.0's (make check-flat).
   * - D3
     - The IR split of 0.6% and 2.4% assumed that only logic power grows with the clock. Macro power is energy per access times the access rate, so the whole drop scales by 1.111, to 0.49% and 2.30%.
     - minor
     - The split is 0.53% and 2.47%, in proportion to release 2.0's measured drops, and the early drop analysis at 1.5 GHz power checks it for both revisions before the layout.
     - Sign-off ir at both levels. make check-ir-early and make check-ir, the drop of both levels together.
   * - D4
     - The clustered spare groups sit within about 20 um of the merge and compander registers, and the check allows 5 um from a designed point. A new placement of those registers can leave a fixed point far from its logic or under a macro halo.
     - minor
     - Groups tied to logic take their designed points by the same queries on the new placement; the others keep theirs.
     - make check-spares-slice against the new points, and the spare maps.
   * - D5
     - "The interface gains the grade and nothing else" would leave the link at 0.675 G words/s and the line rate at 2.63 MHz in the document.
     - minor
     - The interface restates every figure that depends on the period, and nothing else changes.
     - A reading of ``doc/interface.rst`` against the bench's ``line_cycles`` figure and sign-off's ``line_time_ns``.
   * - D6
     - The merged RTL kept ``scan_mode`` in the clip's entry term. In a new base the four clip registers are scan flops, and that clear holds their entry at 0 in every capture, so the faults of the entry term cannot be tested.
     - minor
     - Not taken. The interface promises that the clip is held off under ``scan_mode``, and the bench's ``reset_both`` run holds every pixel word under ``scan_mode`` to it. With the term dropped that run failed on the first clipped word (``pixel code 4095 in word ... under scan_mode``). The four registers are on the chains, so shift tests them and the logic after the first, and only the entry term stays untested by capture.
     - Bench run ``reset_both`` on the RTL with and without the term (``runs/speed_grade.rst``). Scan shift simulation through every chain and the chain table.
   * - D7
     - The plan put the register file's read path at about 400 ps and counted the clock lead among the means for the port loop, which runs from the E4 register back to itself and gains nothing from the lead.
     - minor
     - The read data has about 380 ps with OCV before any lead. The loop takes Vt and sizing only, and an SLVT loop register has less hold to the macro's write pins.
     - Slice sign-off slack at SS and hold at FF, and make lead-slice.

