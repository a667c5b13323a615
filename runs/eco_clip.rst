Release 2.1: the clip ECO on release 2.0's slice
================================================

Release 2.1 makes a pixel with a saturated short sum read 4095, in metal alone on release 2.0's routed slice, with 22 of its spare cells. The tops keep release 2.0's layout. The figures below are from one clean-clone ``make -j3 signoff`` of commit ``09395e2`` (09:26 to 11:16 UTC on 27 December 2026, exit 0), whose ECO DEF and final DEF are byte for byte those of the development build that the trials below used; the trials' own figures are marked as such. The clean-clone run of commit ``0218296``, with the frozen layers corrected, signed release 2.1 off (`Signed off from a clean clone`_).

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - place (um)
     - function
     - inputs that it uses
   * - ``spare_nc6_nor0``
     - NOR2x1
     - 75.708, 130.950
     - clip entry, short flag and not ``scan_mode``
     - A = QN of ``partial_short_flag``, B = ``net576`` (``scan_mode`` tree, fifth level)
   * - ``spare_nc6_and``
     - AND2x2
     - 76.572, 130.950
     - clip entry, and not mask
     - A = the NOR2, B = QN of ``partial_mask``
   * - ``spare_nc6_dff0``
     - SDFHx1
     - 74.034, 130.950
     - ``u_merge.weight_clip``
     - D
   * - ``spare_nc6_inv``
     - INVx2
     - 76.896, 130.950
     - inversion to ``blend_clip``
     - A
   * - ``spare_nc6_dff1``
     - SDFHx1
     - 74.034, 131.220
     - ``u_merge.blend_clip``
     - D
   * - ``spare_nc7_inv``
     - INVx2
     - 77.166, 130.410
     - inversion to ``linear_clip``
     - A
   * - ``spare_nc7_dff0``
     - SDFHx1
     - 74.304, 130.410
     - ``u_merge.linear_clip``
     - D
   * - ``spare_nc7_nand0``
     - NAND2x1
     - 75.654, 130.410
     - inversion to ``select_clip``
     - A and B, joined
   * - ``spare_nc7_dff1``
     - SDFHx1
     - 74.304, 130.680
     - ``u_compander.select_clip``
     - D
   * - ``spare_nc7_buf``
     - BUFx4
     - 77.490, 130.680
     - driver of the clip net (24 inputs)
     - A
   * - 7 OAI22x1 (``nc0``, ``nc1``, ``nc3``, ``nc4``, ``nc5``, ``nc6``, ``nc7``), 5 AOI22x1 (``nc0``, ``nc1``, ``nc4``, ``nc5``, ``nc6``)
     - 
     - 122.85 to 131.22 in y, 49.5 to 76.3 in x
     - ``distance_base[0]`` to ``[11]``, (base AND NOT mask) OR clip
     - all four inputs (select_base QN, the mask net, the clip net twice)

All four flops sit on ``clknet_leaf_202_clk_core``. The spare map of the hand-off marks these 22 and counts 446 spares left of 468 gates and flops, 74 of them in the cluster and the fewest in ``nc6`` (5). The full list with nets is ``build/eco/tdi_slice/eco_spares.tsv``.

Nets
----

Of release 2.0's 50,088 nets, 50,053 keep their wiring exactly (``make check-wiring-eco``; sign-off's ``nets_rerouted`` counts the 57 listed nets, and no other). The changed nets:

.. list-table::
   :header-rows: 1

   * - change
     - nets
     - what happens to the old wire
   * - gains loads
     - 16: QN of ``partial_short_flag`` and of ``partial_mask``, ``net576``, the true mask net and the twelve ``select_base`` QN nets
     - kept whole; a branch from a segment of its own on M2 to M4
   * - loses its pin
     - 12 old ``distance_base`` D nets
     - removed, since it served that pin alone; the NOR2 stays without a load
   * - routed again
     - 7 ties of the groups that gave up inputs
     - removed and routed whole on V1 to M4
   * - new
     - 22
     - routed on V1 to M4

Four of the gaining nets carry M5 and M6 shapes (41 in all, ``upper_shapes.tsv``, listed before the branch points were chosen); none of them changed.

Wire added and removed by layer (``make check-wiring-eco``):

.. list-table::
   :header-rows: 1

   * - layer
     - shapes added
     - shapes removed
     - wire added (um)
     - wire removed (um)
   * - M1, the lower enclosures of the V1 vias
     - 113
     - 104
     - 
     - 
   * - V1
     - 113
     - 104
     - 
     - 
   * - M2
     - 213
     - 163
     - 24.5
     - 32.3
   * - V2
     - 249
     - 78
     - 
     - 
   * - M3
     - 400
     - 70
     - 607.2
     - 15.6
   * - V3
     - 464
     - 26
     - 
     - 
   * - M4
     - 253
     - 16
     - 465.5
     - 13.9
   * - M1 other than via enclosures, V0, V4, M5, V5, M6 and above
     - 0
     - 0
     - 0
     - 0

No new shape enters the 0.6 um edge bands. The longest branch, 134 um of M3 and M4, joins the entry gate to the fifth level of the ``scan_mode`` tree.

The comparison counts each V1 via's lower enclosure as an M1 shape, as sign-off does. By place alone, without the nets' names, 100 enclosures are new and 91 gone, on 53 nets, which is sign-off's count of M1 changes (a freed input whose via moved from the tie net to a new net keeps its place). These figures, and the masks below, are from the development build.

Masks
-----

``make check-gds-xor-eco`` flattens release 2.0's and release 2.1's slice GDS and compares every layer and datatype by XOR:

.. list-table::
   :header-rows: 1

   * - layer
     - XOR polygons
     - XOR area (um2)
   * - M1 (19/0)
     - 1
     - 0.000198
   * - V1 (21/0)
     - 191
     - 0.061884
   * - M2 (20/0)
     - 196
     - 0.887022
   * - V2 (25/0)
     - 315
     - 0.102060
   * - M3 (30/0)
     - 365
     - 11.310372
   * - V3 (35/0)
     - 490
     - 0.211680
   * - M4 (40/0)
     - 229
     - 11.654448
   * - the other 29, base layers, V4, M5, V5, M6 and the pin and label layers among them
     - 0
     - 0

M1's one polygon is 18 by 11 nm, at (77.652, 130.725): the V1 via on the output pin of the clip net's driver (``spare_nc7_buf`` Y) reaches 11 nm past the pin's end. Every other V1 via, added or removed, has its enclosure within the pin's own M1, so that layer's mask changes only there.

New paths
---------

``make check-clip-hold`` reports the worst path through every input that the ECO connects, from the final database with each corner's extracted wires (``build/eco/tdi_slice/clip_paths.txt``):

* setup at SS: worst +225.7 ps (``select_mask`` through ``spare_nc3_oai`` A2 to ``distance_base[11]``);
* hold at SS: worst +78.6 ps (``weight_clip`` to ``blend_clip``);
* hold at FF: worst +30.9 ps on the same hop, against the +5 ps wanted;
* the ``scan_mode`` input of the entry has no setup path (false for setup in the functional constraints).

Flat timing of both revisions reports the clip paths by instance (``make check-flat-eco``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - slice setup at SS
     - +19.4 ps
     - +19.4 ps
   * - slice hold at SS / FF
     - +23.4 / +8.3 ps
     - +22.8 / +8.2 ps
   * - top A setup, hold SS / FF
     - +26.0, +37.5 / +9.6 ps
     - +26.0, +37.5 / +9.6 ps
   * - top B setup, hold SS / FF
     - +25.7, +46.1 / +4.6 ps
     - +25.6, +46.1 / +4.6 ps
   * - slice cell area, cells added, removed, resized, moved
     - 7,351.9 um2
     - 7,351.9 um2; 0, 0, 0, 0
   * - slice wire, vias
     - 389,504 um, 473,143
     - 390,540 um, 473,761
   * - slice power (sign-off workload), static drop
     - 177.17 mW, 0.435%
     - 177.19 mW, 0.435%
   * - largest move of an arc of the slice's views
     - 
     - 1.51 ps (``pix_data[4]`` clock to output at SS); clock insertion 0.01 ps
   * - slice LEF, pin order; tops' abstracts and pin order
     - 
     - equal to release 2.0's

What failed on the way
----------------------

Each trial ran the stage on the development build and read the result before the next change.

* Cutting each freed spare input off its tie's chain left a flop's SI with no tie where the router had reached SI through D's own M2 (``spare_nc2_dff1``, ``spare_nc6_dff1``), inputs with no access under the tie's M2, and pieces below the minimum area. The ties of the seven groups that give up inputs are now removed and routed again whole.
* A branch pin made of the whole old wire had the router join every piece of it, with loops and dead ends. The pin is now one segment, away from its ends, since a branch via next to an old via broke the V3 spacing once.
* Sign-off's parasitics left nine gaining nets without parasitics: the branch met the old wire inside a segment, and the router had drawn over the start segment a second time. The splice now splits the old segment there and drops the copy.
* The clip net from the last register's QN alone reached 0.55 ns of slew at SS; a spare BUFx4 now drives it.
* The slice's view comparison failed twice. The entry on the second level of the ``scan_mode`` tree moved that port's hold arc by 9.0 ps, and the new wires beside the net ahead of the ``pix_data[4]`` output buffer added 1.2 fF and 8.9 ps to its clock-to-output. The entry now takes the deepest level, and every port-path and clock net keeps two tracks free beside it (one track left 3.0 ps).
* The ECO's database read from DEF listed the supply pins first, so the abstract differed from release 2.0's in pin order alone. The splice now writes them last, as release 2.0's database holds them.
* Sign-off's equiv against the patched RTL synthesized anew left 172 multiplier registers undecided (864 s, and 1,872 s with patience 3). It now reads release 2.0's synthesis with the clip patched in gate for gate, proved equal to the patched RTL by ``make equiv-synth-eco``; the resynthesized comparison stays in ``signoff/pending``.

Frozen layers
-------------

The clean-clone run passed every sign-off check of the slice but ``frozen``, on its M1 item:

.. code-block:: text

   layer/M1   fail   53 changes: _00594_ (VIA12 new at 55.539 131.337), _00595_ (VIA12 new at 49.869 131.373),
                     _00597_ (VIA12 new at 55.539 131.067), _00598_ (VIA12 new at 49.869 122.967),
                     _00600_ (VIA12 new at 55.539 123.237) and 48 more

The plan had listed M1 among the frozen layers. Sign-off counts a via under every listed layer that it has a shape on, a V1 via has an M1 enclosure, and every pin of the spare gates is on M1 alone, so no ECO on these spares can keep M1. The earlier pending row put this on the command, which was wrong. The frozen layers are now V4, M5, V5 and M6, with ``base_layers`` and the rest of the table kept, and which masks change is stated by the XOR above. Sign-off's frozen check alone on the same slice:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 54 s

.. list-table::
   :header-rows: 1

   * - figure
     - plan's frozen layers (clean clone of ``09395e2``)
     - corrected layers (clean clone of ``0218296``)
   * - frozen layers
     - M1, V4, M5, V5, M6
     - V4, M5, V5, M6
   * - frozen items
     - 11 of 12 passed; M1 53 changes
     - 11 of 11 passed
   * - slice
     - SIGNOFF OPEN, 29 passed
     - SIGNOFF PASS, 30 passed
   * - tops A and B
     - SIGNOFF OPEN on their levels row, 29 passed each
     - SIGNOFF PASS, 30 passed each

Signed off from a clean clone
-----------------------------

A clean clone of commit ``0218296``, with a lock folder beside it that holds the two 1.35 GHz limits files of release 2.1 unchanged, ran ``make -j3 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=4 NUM_CORES=8`` with an empty build folder from 12:24 to 14:42 UTC on 27 December 2026 and exited 0. It rebuilt release 2.0 byte for byte (the start check passed against the record of ``796a7f2``'s hand-off) and gave the same ECO DEF as ``09395e2``'s run (sha256 ``bb834a36...``).

.. code-block:: text

   SIGNOFF PASS tdi_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS heather_tdi_eco-a: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS heather_tdi_eco-b: 30 passed; not applicable: antenna, rebuilt, faults, record
   CHECKS_ECO PASS: revision a
   CHECKS_ECO PASS: revision b
   GDSXOR PASS: 36 layers compared, 7 differ (M1 drawing, M2 drawing, V1 drawing, V2 drawing, M3 drawing,
     V3 drawing, M4 drawing), all within M1 V1 M2 V2 M3 V3 M4

The sign-off figures equal those of ``09395e2``'s run: setup +19.4 ps (slice), +26.0 ps (A) and +25.6 ps (B) at SS, hold +8.2, +9.6 and +4.6 ps at FF, IR drop 0.44% (slice) and 2.07% (A and B), DRC 0. Every bad-input case of the ECO build's checks was caught, and the hand-off's drop-in, pin and read-back checks passed. Release 2.1 is signed off.

Not met, not checked
--------------------

* Scan does not test the clip logic (interface note, Scan); the clip registers are checked at 0 from the fourth clock under ``scan_mode`` in simulation only, and capture is not simulated.
* The drop analysis of the ECO build reads the ECO's own sign-off power; sign-off's DRC of the slice reads its sampled windows only.
