Integration notes
=================

heather-tdi is delivered as one hard block for each revision. Both revisions have the same RTL, the same width and the same south, east and west pins, so the chip floorplan takes either abstract without other changes. These notes say how the block is placed, fed, clocked and reset on the chip. Ports and protocols are given in *Interface of heather-tdi*.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - revision
     - die (um)
     - note
   * - A
     - 749.568 x 228.96 (848 rows)
     - full outline
   * - B
     - 749.568 x 210.6 (780 rows)
     - the northern 18.36 um (8.0% of the height) given up to the defect-detection block

Both revisions have their south-west corner at the block's origin. The width is 61 groups of 12.288 um. Every copy of the block must be placed with its west edge on the chip's 12.288 um group grid, counted from the west edge of the die. The block then keeps the chip's M7 reservation: in every group of 192 M7 tracks the first 64 carry chip routes from the sensor interface to the detection pipeline, and no wire of the block lies on them. The block is placed in R0 only.

The four slices sit in a row along the south edge, so the sample pins of slice k lie directly below it on the south edge. Revision B takes its 8% from the top band only, so the slices, the south strip and every south, east and west pin are the same in both revisions. The sensor interface abuts the south edge, the timing generator the west edge and the serializer the east edge.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - between revisions
   * - south
     - ``samp<k>_*`` of the four slices, each group under its own slice
     - same place and layer
   * - west
     - ``line_strobe``, ``clk_core``, ``rst_core_n``, in the band 166 to 208 um from the south edge, which lies in both outlines
     - same place and layer
   * - east
     - ``pix_valid``, ``pix_sol``, ``pix_data[95:0]``, ``clk_link``, ``rst_link_n``, in the same band
     - same place and layer
   * - north
     - ``scan_en``, ``scan_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``, ``status_*``
     - may slide along the new north edge of revision B

All signal pins are on M5 (south and north edges) or M4 (east and west edges). The pin order file (``heather_tdi_pins.txt``) gives each pin's name, direction, edge, layer and rectangle. The floorplan check compares every south, east and west pin of the two revisions' layouts, and the drop-in check compares the delivered abstracts, and both fail on any difference.

Timing budgets
--------------

The block meets its port budgets against the mean arrival of its own clock at its registers, as the chip's constraints give them:

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - clock
   * - ``samp<k>_*``
     - 300 ps input delay, BUFx2 driver, 4 fF
     - ``clk_core``
   * - ``line_strobe``
     - 410 ps input delay
     - ``clk_core``
   * - ``pix_*``
     - 450 ps output delay, 6 fF
     - ``clk_link``

``clk_core`` (666.6 ps in release 3.0, 740.7 ps in earlier releases) and ``clk_link`` (1.0 ns) are asynchronous. The chip must not time paths between them through the block. The block has two modes, functional and scan shift. In shift both clocks run at 100 MHz. The delivered SDC of each mode (``heather_tdi_func.sdc``, ``heather_tdi_shift.sdc``) holds ``scan_mode`` by case analysis, at 0 and at 1. The functional SDC holds ``scan_en`` at 0 as well, and the shift SDC times it against both shift clocks, with 30% of the shift period outside the block. The Liberty views are written for the functional mode. Both resets are asynchronous inputs: each is synchronized inside the block on both edges, and the chip only has to hold each one low for at least 24 cycles of both clocks with both clocks running.

Power
-----

The block's supply is fed on its M9 straps, which run north to south, two 2.0 um pairs of VDD and VSS in every 12.288 um group. M8 straps run east to west, two 1.6 um pairs every 5.4 um. M8 and M9 hold nothing else. The chip's bumps are 16 um pads at a 50 um pitch over the M9 straps. The drop figures assume VDD pads at (25 + 50 i, 25 + 50 j) um and VSS pads at (50 + 50 i, 50 + 50 j) um from the block's south-west corner; a chip that places them otherwise needs the drop analysis again (``signoff/heather_tdi_bumps_a.toml`` and ``_b.toml`` hold the points, written by ``scripts/bump_sources.py``). The static drop budget is 3% per rail, of which 0.53% is spent inside the slices and 2.47% in the block's own grid in release 3.0 (0.75% and 2.25% up to release 2.1, at 1.35 GHz). The chip's own grid and bumps come on top of the 3%.

Scan
----

There are 20 chains: four per slice on ``scan_in[15:0]``, three ``clk_core`` chains of the top on ``[18:16]`` and one ``clk_link`` chain on ``[19]``. Scan shift runs both clocks at 100 MHz. To enter test mode, raise ``scan_mode`` with both resets low, then ``scan_en`` to shift. To return to functional mode, lower ``scan_en``, then hold both resets low for at least 8 cycles of each clock with ``scan_mode`` still high, then lower ``scan_mode`` and keep both resets low for their minimum length (*Interface of heather-tdi*, section Scan). Calibration contents are kept.

Every scan flop has only an inverted output, so a chain of odd length inverts: the value shifted out is the complement of the value shifted in. The column mask's nine registers in each slice are scan registers, so the slice chains are longer than release 1.1's, and a slice chain may have an odd length. Spare flops are on no chain. In release 3.0 the clip's four registers in each slice are scan flops on the slice's chains, and the second active knee set adds about 110 flops to each slice chain. Test programs take each chain's length and polarity from the column of their release in the table below, which holds for both revisions (scan shift check and chain table, ``make check-scan chains``; release 3.0's column comes from the chain tables of both revisions in the development-build run of commit ``014fa3a`` named in the README, 48,489 scan flops in each, and release 2.0's from its clean-clone run; the earlier columns come from the clean-clone runs of commits ``0a04306`` and ``05c92a8``).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - release 3.0 length, inverts
     - release 2.0
     - release 1.1
     - release 1.2
   * - ``[0]``, ``[4]``, ``[8]``, ``[12]`` (slice chain 0)
     - ``clk_core``
     - 2,767, yes
     - 2,656, no
     - 2,654, no
     - 2,654, no
   * - ``[1]``, ``[5]``, ``[9]``, ``[13]`` (slice chain 1)
     - ``clk_core``
     - 2,768, no
     - 2,656, no
     - 2,654, no
     - 2,656, no
   * - ``[2]``, ``[6]``, ``[10]``, ``[14]`` (slice chain 2)
     - ``clk_core``
     - 2,768, no
     - 2,656, no
     - 2,654, no
     - 2,658, no
   * - ``[3]``, ``[7]``, ``[11]``, ``[15]`` (slice chain 3)
     - ``clk_core``
     - 2,768, no
     - 2,657, yes
     - 2,654, no
     - 2,657, yes
   * - ``[16]``
     - ``clk_core``
     - 1,365, yes
     - 1,364, no
     - 1,364, no
     - 1,364, no
   * - ``[17]``
     - ``clk_core``
     - 1,365, yes
     - 1,365, yes
     - 1,365, yes
     - 1,365, yes
   * - ``[18]``
     - ``clk_core``
     - 1,366, no
     - 1,365, yes
     - 1,365, yes
     - 1,365, yes
   * - ``[19]``
     - ``clk_link``
     - 109, yes
     - 109, yes
     - 109, yes
     - 109, yes

Release 2.1 builds the clip of each slice from four spare flops, which stay out of the chains with their scan enable and scan input tied low. Scan does not test them or the gates between them, and the chains, their lengths and polarity and the test patterns are release 2.0's. The clip is cleared under ``scan_mode``, so these flops hold 0 from the fourth clock in scan mode and every capture is release 2.0's.

.. list-table::
   :header-rows: 1

   * - register
     - function
   * - ``u_merge.weight_clip``
     - saturated short sum, cleared by the mask and by ``scan_mode``
   * - ``u_merge.blend_clip``
     - the same, one stage later
   * - ``u_merge.linear_clip``
     - the same, one stage later
   * - ``u_compander.select_clip``
     - forces the twelve bits of ``distance_base``

They are the spare flops ``spare_nc6_dff0``, ``spare_nc6_dff1``, ``spare_nc7_dff0`` and ``spare_nc7_dff1`` of the north cluster, in that order, and keep their spare names in the netlists and the GDS. The slice's spare map in the hand-off folder marks the spares that release 2.1 uses.

Calibration
-----------

Bit 26 of each calibration half is the column's mask bit, which is bit 26 of the word for column 2p and bit 58 for column 2p+1, and a masked column's pixels are code 0 (*Interface of heather-tdi*, section Masked columns). Every column that is not masked must be written with bit 26 low. Bits 31 to 27 of each half are stored and not used. Releases 1.2, 2.0 and 2.1 have the mask. Release 1.1 ignores bit 26, so software written for it may leave any value there and must be changed to write the bit low.

Clipped pixels
--------------

From release 2.1 on, a pixel whose short sum is saturated (a sample of 1023 in one of the stages 28 to 31 of its object line) is code 4095, whatever its long sum, calibration, knees and curve, and a masked column still gives code 0 (*Interface of heather-tdi*, section Clipped pixels). Releases 1.0 to 2.0 do not have this rule: they give such a pixel the compander's code of its linear value, which is 4079 on the default curve where the long sum is saturated or at K2 or above. A curve programmed to reach 4095 makes that code ambiguous on every release, so software that reads 4095 as clipped should keep the curve's codes below it.

Spare cells
-----------

The block contains spare cells for its own metal-only changes, 39 groups in each slice and 12 at the top (*Plan of heather-tdi*, section Spare cells). They appear in the GDS and the netlists as instances named ``spare_<group>_<cell>``. Every input is tied low within its group, no output has a load, and no spare reaches a port or a scan chain. Their flops hang on leaves of the functional clock trees. A chip flow that removes unloaded cells must keep them. Each level's spare map (``spare_map.tsv``) in the hand-off folder lists every spare with its cell, place and clock net.

Hand-off
--------

``make handoff`` builds both revisions and collects what is delivered in ``build/handoff``. There is one folder for each revision (``a``, ``b``) and one for the slice (``tdi_slice``), which both revisions share. The top's GDS already contains the four slices. The slice's own views are delivered for flat timing and for a chip flow that merges the GDS itself. The calibration RAM and register file views are the platform's and are not copied. ``MANIFEST`` gives the SHA-256 checksum and size of every file, the commit that built them, and whether the working tree was clean.

.. list-table::
   :header-rows: 1

   * - folder
     - files
   * - ``a``, ``b``
     - ``heather_tdi.gds``, ``heather_tdi.lef``, ``heather_tdi.v``, ``heather_tdi_pins.txt``, Liberty and SPEF at SS, TT and FF (``heather_tdi_<corner>.lib``, ``.spef``), ``heather_tdi_func.sdc``, ``heather_tdi_shift.sdc``, the top's spare map ``spare_map.tsv``
   * - ``tdi_slice``
     - the same set for the slice, with the slice's spare map
   * - ``MANIFEST``
     - checksum and size of each file, the commit

Release 3.0 keeps release 2.0's outlines, pins and pin order files, so both revisions' abstracts must drop into the chip floorplan unchanged and their pin order files equal release 1.2's. Every other delivered file is new, because both levels were laid out again at 1.5 GHz, so no view of release 2.1 may be mixed with them.

Release 2.0 keeps the tops' outlines and pins, so both revisions' pin order files must equal release 1.2's, and the chip floorplan must take the new abstracts unchanged. The slice is four rows taller than in release 1.2, so its own views differ, and the tops' GDS, Liberty, SPEF, netlists and SDC are new. Release 1.2 was delivered from commit ``05c92a8``.

Release 2.1 changes the slice in metal alone. Its abstract and pin order file equal release 2.0's, and every arc of its timing views stays within 2 ps of release 2.0's. The tops keep release 2.0's own layout and take the new slice's GDS. Against release 2.0 the slice's GDS differs on the masks below and on no base layer, V4 or layer above it (``make check-gds-xor-eco``):

.. list-table::
   :header-rows: 1

   * - mask
     - changed area (um2)
     - polygons
   * - M1
     - 0.0002
     - 1
   * - V1
     - 0.062
     - 191
   * - M2
     - 0.887
     - 196
   * - V2
     - 0.102
     - 315
   * - M3
     - 11.310
     - 365
   * - V3
     - 0.212
     - 490
   * - M4
     - 11.654
     - 229

M1 changes only by the lower enclosure of one V1 via, which reaches 11 nm past a spare cell's pin. Every other V1 via of the change lands its enclosure within a pin's own M1.

The pin order file is written from the final DEF, one line a signal pin, sorted by edge (south, east, north, west) and along each edge from its west or south end. The supply straps are given in the abstract only. Each Liberty view is written in a session of its own corner, and the SDC of each mode is written out resolved from the final database without the block's own driving cells. The abstract is written after the reserved-track obstructions are taken out of the database.

Three checks hold the delivered files, and ``make handoff`` runs them on the folder. The pin check (``make check-pins-kept``) compares each revision's delivered pin order file with release 1.2's, kept in ``doc/pins``, line by line, and fails on any difference. The drop-in check (``make check-dropin``) reads the technology LEF and both abstracts as delivered, places each in R0 at one chip origin, and fails where:

* the widths or south-west corners differ, or the width is not a whole number of 12.288 um groups;
* revision B's height is not the floor of 0.92 times revision A's height in 0.27 um rows (780 rows for 848);
* a south, east or west pin differs between the revisions in name, direction, use, layer or rectangle, or a pin differs from its revision's pin order file;
* a scan or status pin is not on its revision's own north edge, or any other pin is on it;
* an M7 shape lies on a reserved track anywhere between the south and north edges;
* a pin or obstruction lies outside the outline.

The read-back check (``make check-handoff-readback``) reads each top's and the slice's Liberty at SS, TT and FF, abstract and netlist in a clean OpenROAD session and a clean OpenSTA session with the platform's files alone. It fails on any warning while these are read, on an instance without a Liberty view, and on any pin whose name or direction differs between the views.

Open items
----------

The items below stand in ``signoff/pending`` with their figures, and ``runs/`` holds their records.

* Two mutants survive at each level, each an extra macro access that no port can show under the interface's legal inputs (``runs/mutants.rst``).

Release 1.2 keeps two open items of its ECO build, which do not apply to release 2.0. The router laid nine slice nets without a changed pin again beside the ECO's new gates, against the rule that only nets with a changed pin are rerouted, and no old arc of the slice's views moved by more than 1.65 ps (``runs/eco_column_mask.rst``). Its tops are held to release 1.1's layout by our own byte comparison of the DEF and pin order, because sign-off's frozen check refuses a start that equals the final layout.

Weaknesses that stay, though no check fails on them:

* The 16-lane bench runs in the simulator only (``make check-bench16``), since sign-off builds its bench at 32 lanes and its mutants read the RTL without an extra bench's defines.
* The top's equivalence run lets an x of the RTL take any value and does not look for glitches on clocks and resets (``runs/equivalence.rst``).
* Hold at FF at the top is +9.6 ps (A) and +4.6 ps (B) in sign-off in release 2.0 (clean-clone run of commit ``796a7f2``), on sample inputs into the slices whose registers come latest at FF; releases 1.1 and 1.2 had +5.4 ps and +5.8 ps.
* The top's status and scan outputs meet their budgets partly through the common-path credit between the launching register and the register that each budget counts from. A receiver outside the block shares none of the block's clock tree, so it should allow for that credit (``runs/flat_timing.rst``).
* The slices' clock alignment at the top aims at a placement-estimate figure with an offset to the routed tree measured on two runs; the routed report of each top gives the offsets.
