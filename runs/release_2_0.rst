Release 2.0: base-layer spin with spare cells
=============================================

Release 2.0 rebuilds both levels and both revisions from the source of commit ``3405645``, which holds the column mask of release 1.2, and places spare cells in the slice and the top (*Plan of heather-tdi*, sections Spare cells and Derived sizes). Every figure below comes from one ``make -j3 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=5 NUM_CORES=8`` on a clean clone of commit ``796a7f2`` with an empty build folder (02:07 to 04:10 UTC on 27 December 2026, exit 0), unless a row names another run. The release 1.1 figures come from the clean-clone run of commit ``0a04306`` (``runs/signoff_runs.rst``). That run's final DEFs of the slice and of both tops are byte for byte those of the development build of the same inputs, from which the pictures come.

What changed
------------

* The mask logic is in ``rtl/tdi_merge.sv`` and ``rtl/tdi_compander.sv``, and the bench and model check it as part of the interface. The slice's constraints no longer hold a -20 ps minimum input delay on ``cal_rsp_data[26]`` and ``[58]``, which are now timed like the other calibration pins.
* The slice has 552 rows (149.04 um) against 548. The top keeps its outline, the floor of its band (164.928 um) and every pin, so the channel above the slices narrows from 11.976 um to 10.896 um.
* 39 spare groups in the slice and 12 in each top (``runs/spare_cells.rst``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
     - source
   * - slice outline
     - 165.564 x 147.96 um, 548 rows, 24,497 um2
     - 165.564 x 149.04 um, 552 rows, 24,676 um2
     - sign-off goals
   * - slice utilization (cells over core less macros)
     - 52.9% (7,521 of 14,206 um2)
     - 52.2% (7,507 of 14,385 um2; spares 71.6 um2)
     - ``make check-floorplan-slice``
   * - slice cells, synthesized
     - 37,901
     - 37,576
     - sign-off size
   * - slice cells, placed and routed
     - -
     - 47,049 (507 of them spares)
     - sign-off placement, spare check
   * - slice setup at SS
     - +17.4 ps
     - +19.4 ps
     - sign-off slack
   * - slice hold at SS / FF
     - +28.5 / +10.7 ps
     - +23.4 / +8.3 ps
     - sign-off slack
   * - slice drop VDD / VSS
     - 0.40% / 0.42%
     - 0.44% / 0.43%
     - sign-off ir
   * - slice power
     - 177.2 mW
     - 177.2 mW
     - sign-off power
   * - register file clock lead at FF
     - 47.8 ps
     - 43.1 ps
     - ``make lead-slice``
   * - top cells, synthesized
     - 12,054
     - 11,974
     - sign-off size
   * - top A / B setup at SS
     - +19.7 / +34.0 ps
     - +26.0 / +25.7 ps
     - sign-off slack
   * - top A / B hold at FF
     - +5.4 / +5.8 ps
     - +9.6 / +4.6 ps
     - sign-off slack
   * - top drop VDD / VSS (A; B)
     - 2.12% / 1.84% (both)
     - 2.07% / 1.77% (A), 2.07% / 1.77% (B)
     - sign-off ir
   * - channel above the slices
     - 11.98 um
     - 10.90 um
     - ``make check-floorplan-top``
   * - flat timing, func SS setup (A / B)
     - +4.5 / +11.1 ps
     - +13.1 / +9.9 ps
     - ``make check-flat``
   * - scan flops on chains
     - 46,667
     - 46,703 (and 336 spare flops on none)
     - ``make check-scan``
   * - SLVT share (slice, A, B)
     - 5.0%, 1.4%, 2.1%
     - 5.4%, 0.9%, 1.6%
     - ``scripts/slvt_share.py``

What moved and why
------------------

* **Slice size.** Four rows were added for the mask and the spares. The routed slice holds 7,507 um2 of cells in 14,385 um2 (52.2%), of which the spares are 71.6 um2 (0.5 points). The other cells came to 7,435 um2, 86 um2 less than release 1.1's 7,521 um2 even with the mask's nine registers and 32 gates, so the plan's 52.8% estimate was high. We did not trace where the layout saved the area.
* **Slice timing.** The placed slice started at -40.1 ps of estimated setup slack at SS against -55.9 ps in release 1.1, and the routed slice signed off at +19.4 ps of setup at SS (+17.4 ps in release 1.1). The register files' clock lead at FF is 43.1 ps against 47.8 ps, still over the 40 ps that their hold needs.
* **Mask pins at the top.** With the -20 ps minimum input delay gone, the top's own timing gives the eight paths from the calibration response registers to ``cal_rsp_data[26]`` and ``[58]`` of the slices at least +48.9 ps (A) and +45.0 ps (B) of hold at FF, with no hold buffer of their own: the response register's clock-to-output and the wire to the slice's north edge are enough (``make flat-compare``, block tables of both revisions).
* **Top timing.** The top was placed and routed again on the new slice views, with its spares. On the routed database, by the flow's estimate, A started at +15.7 ps of setup and +2.9 ps of hold and B at -15.5 ps and -18.5 ps; the ECO stage repaired them to +15.7 / +9.4 ps with 768 hold buffers (A) and +6.5 / +9.2 ps with 1,624 (B), where release 1.1 took 1,087 and 472. Revision B's routed top came out worse than A's and than its own release 1.1 layout before the ECO stage; we did not trace why. In sign-off both revisions have more margin than the flow's estimate (setup +26.0 ps in A and +25.7 ps in B at SS), and hold at FF is +9.6 ps in A and +4.6 ps in B, against +5.4 ps and +5.8 ps in release 1.1. In the project's flat run, B's worst setup path at SS is the ``status_line_error`` output at +9.9 ps; ``runs/flat_timing.rst`` gives its common-path credit, which is listed below as a weakness.
* **Top abstracts.** Both revisions' LEFs keep the size, all 739 pins with their shapes, and every whole-layer obstruction of release 1.2. Only the obstructions of the block's own M7 wires differ (478 shapes for 572 in A, 475 for 539 in B), since the top was routed again. The reserved tracks stay free, and the drop-in check passes on both delivered abstracts. The pin order files equal release 1.2's line for line (``make check-pins-kept``).
* **Flat timing.** ``runs/flat_timing.rst`` names the reference register of every port budget in the top's own timing and in the flat run, and explains every boundary path that moves by more than 2 ps between them.

Equivalence and spare cells
---------------------------

Spare cells have no counterpart in the RTL, and no equivalence run removes any cell.

* ``make equiv-slice`` and ``make equiv-top`` compare the synthesized netlists with the RTL. The spares are added after global placement, so those netlists have none.
* ``make equiv-final-slice`` compares the routed slice, with its scan chains and spares, with the RTL, scan_en held at 0. The checker compares outputs and leaves registers unpaired, so the spare flops and gates, which reach no output, take part as logic without effect. It found the two equivalent, and it found a difference against the RTL without the mask in the compander's select stage (``make check-equiv-final-case``).
* Sign-off's ``equiv`` (final against synthesized netlist) and ``rtl`` (final netlist against the RTL) passed at both levels with the spares in the final netlists.

What failed on the way
----------------------

* The first build left the spare cells free to the legalizer, which moved two cells of the north groups ``ns2`` and ``ns6`` into the core's last row, inside the 0.6 um band along the north edge that the slice's abstract copies. The spare check failed on them. Designed points two rows further from the band still left one cell there. The groups are now held (FIRM) on legal sites, and the legalizer moves the other cells around them.
* Held groups then sat on three tap cells, and detailed placement's own check stopped the flow. The group search now keeps clear of taps and of the groups already placed.
* The first clean-clone run of release 2.0 (commit ``8e95017``) signed off the slice and revision A's top, but sign-off's DRC failed revision B's top on one V5 spacing error (32 nm against 33 nm) at the north edge of slice 3: the top's via onto a slice pin stood beside the slice's own via on the same pin. The slice's abstract opened M4 to M6 in its edge bands and copied its wires there, but held no cut layer, so the top's router could not see the slice's vias. DRC reads a fifth of the die's windows, so we compared every V4 and V5 cut of both tops with the slice's own in the bands with a scratch script, and found two more in revision A (a V4 at 24 nm, a V5 at 32 nm). The abstract now carries the slice's 712 V4 and 281 V5 cuts in the bands as obstructions, and the same comparison finds no cut within 40 nm in either revision. The run named above is the second clean-clone run, of the fixed commit.
* The case of the routed slice's equivalence first ran in a folder that make had not yet created, because the checker's macro resolves the folder when its recipe starts. The folders are now made by a rule of their own.
* The earlier ECO rows of the sign-off record were removed, since release 2.0 has no ECO configuration.

Not run or not checked
----------------------

* The mask's metal-only form was mapped onto the spares as a trial of places and wire lengths only; nothing of it was laid out or timed (``runs/spare_cells.rst``).
* Release 1.1 and 1.2 were not rebuilt in this run. Their commits and commands are in the README.
* The status and scan outputs of the top meet their budgets partly through the common-path credit between the launching register and the register that each budget counts from, which depends on which register lies nearest the mean clock arrival. A receiver outside the block shares none of the block's tree. No constraint was changed for this (``runs/flat_timing.rst``).
* The cause of revision B's worse routed timing before the ECO stage, and of the three hold buffers on its ``status_line_error`` path, was not traced.
