Hold buffers of revision B's top in release 2.0
===============================================

In release 2.0 the ECO stage put 1,624 hold buffers into revision B's routed top, against 768 in revision A
and 472 in B's own release 1.1 layout, and B signs off at +4.6 ps of hold at FF, the thinnest margin of the
block. We traced where the buffers sit and why, from the databases and reports of the builds below. No
layout was changed.

* Release 2.0 is the development build. Its final DEFs of both tops are byte for byte those of the
  clean-clone run of commit ``796a7f2`` (sha256 ``25ef6134...`` for A, ``75692818...`` for B). Sign-off
  figures are that run's.
* Release 1.1 is a clean clone of commit ``0a04306`` in which we built revision B with NUM_CORES=8
  (``make VARIANT=b NUM_CORES=8 slice``, then ``route-top final-top``). Its final DEF of B is byte for byte
  the DEF that release 1.1's sign-off of revision B read (``c27156e4...``, the checksum in that sign-off
  report, whose figures are release 1.1's). Its netlist and slice abstract equal release 1.1's hand-off, and
  its GDS differs from the hand-off only in the time stamps of the library and structure records. Its ECO
  stage gives release 1.1's recorded figures: before +38.5 / +2.5 ps, after +34.9 / +6.4 ps and 1,429 nets
  routed again (*Closure on the outline from the measured size*, section Release 1.1), and 472 hold
  buffers (*Release 2.0: base-layer spin with spare cells*, section What moved and why). Revision A of
  release 1.1 was not rebuilt.

Where the buffers sit
---------------------

``make hold-buffers`` traces every hold buffer of the final DEF back to the ports, registers, RAM pins and
slice pins that start its paths and forward to those that end them, and counts apart the buffers that the
routed DEF ahead of the ECO stage already held. The rows below add up the script's groups. "Route" is the
repair at global routing, "ECO" the ECO stage on the routed database.

.. list-table::
   :header-rows: 1

   * - start group to end group
     - A route
     - A ECO
     - B route
     - B ECO
     - B 1.1 route
     - B 1.1 ECO
   * - ``samp0_*`` ports to ``u_slice0`` sample pins
     - 318
     - 335
     - 0
     - 483
     - 10
     - 108
   * - ``samp1_*`` to ``u_slice1``
     - 316
     - 336
     - 0
     - 437
     - 19
     - 210
   * - ``samp2_*`` to ``u_slice2``
     - 577
     - 55
     - 0
     - 561
     - 105
     - 3
   * - ``samp3_*`` to ``u_slice3``
     - 583
     - 21
     - 565
     - 88
     - 58
     - 142
   * - registers to the next scan input (shift paths)
     - 2,683
     - 10
     - 2,819
     - 34
     - 2,769
     - 3
   * - calibration RAM read data to registers
     - 159
     - 0
     - 318
     - 0
     - 269
     - 0
   * - registers to calibration RAM inputs
     - 0
     - 0
     - 232
     - 6
     - 13
     - 0
   * - other groups (calibration and decoder registers, status, reset, gather, link FIFO)
     - 29
     - 11
     - 387
     - 15
     - 19
     - 6
   * - total
     - 4,665
     - 768
     - 4,321
     - 1,624
     - 3,262
     - 472

All sample buffers stand in the 4.32 um strip under the slices, between the top's port buffers and the
slices' sample pins. The ECO stage put 96% to 98% of its buffers there in all three layouts. In B, 1,481 of
them went to slices 0 to 2, which the route stage had left without any, and they reach 974 of those slices'
996 sample pins. Counted over both stages, the sample inputs hold 2,541 buffers in A, 2,134 in B and 655 in
B's release 1.1 layout. B's route stage also took about 750 more buffers than A's on the calibration
channels, none of which reached the ECO stage.

Clock at the slices
-------------------

From the flow's routed reports (``routed_timing_SS.rpt`` and ``_FF.rpt``). The ECO stage does not touch the
clock nets, and ``make hold-margins`` read the same arrivals on the routed database ahead of it. Each entry
gives the slice's clock pin and, in parentheses, the slice's registers (pin plus the insertion delay of
its view) against the mean arrival of the top's registers, in ps.

.. list-table::
   :header-rows: 1

   * -
     - A, SS
     - A, FF
     - B, SS
     - B, FF
     - B 1.1, SS
     - B 1.1, FF
   * - top's registers, mean
     - 665.1
     - 369.0
     - 634.8
     - 360.8
     - 685.2
     - 387.1
   * - ``u_slice0``
     - 377.7 (+10.0)
     - 225.1 (+30.2)
     - 352.6 (+15.1)
     - 201.7 (+15.0)
     - 397.4 (+0.6)
     - 232.0 (+18.3)
   * - ``u_slice1``
     - 376.6 (+8.9)
     - 220.3 (+25.5)
     - 350.9 (+13.4)
     - 199.8 (+13.2)
     - 404.8 (+8.1)
     - 231.2 (+17.6)
   * - ``u_slice2``
     - 380.6 (+12.8)
     - 224.7 (+29.8)
     - 350.3 (+12.8)
     - 203.8 (+17.2)
     - 394.6 (-2.1)
     - 232.0 (+18.3)
   * - ``u_slice3``
     - 381.9 (+14.1)
     - 229.9 (+35.1)
     - 351.0 (+13.5)
     - 224.2 (+37.5)
     - 397.1 (+0.4)
     - 243.1 (+29.5)

The buffers that drive the four slice pins (slices 0 to 3) are SLVT, SLVT, SLVT, SLVT in A, RVT, RVT, RVT,
SLVT in B and LVT, RVT, LVT, SLVT in release 1.1. A slice pin is seven buffers from the clock port in A and
in release 1.1, and five in B. The clock tree stage chose the drivers from its placement estimate. At FF
that estimate put the slices' registers at the offsets below, and the routed tree put them later by the
amount in the last row:

.. list-table::
   :header-rows: 1

   * - registers against the top's at FF
     - A
     - B
     - B 1.1
   * - placement estimate (clock tree log)
     - +21.8, +12.9, +16.2, +24.5
     - -1.1, -5.0, +2.3, +28.9
     - +12.9, +10.0, +13.7, +23.1
   * - routed
     - +30.2, +25.5, +29.8, +35.1
     - +15.0, +13.2, +17.2, +37.5
     - +18.3, +17.6, +18.3, +29.5
   * - later once routed
     - 8.4 to 13.6
     - 8.6 to 18.2
     - 4.6 to 7.6

Hold at the sample pins
-----------------------

``make hold-margins`` reads hold at each of a slice's 332 sample pins at FF, on the clock tree database with
the placement estimate and on the routed database ahead of the ECO stage with extracted wires. The first
holds no hold buffer yet, the second holds the route stage's. SS leaves at least 27 ps at every pin of every
layout. Entries are median (worst) in ps, then the pins under 10 ps and under 15 ps.

.. list-table::
   :header-rows: 1

   * - slice
     - A, estimate
     - A, routed
     - B, estimate
     - B, routed
     - B 1.1, estimate
     - B 1.1, routed
   * - ``u_slice0``
     - +0.9 (-8.6)
     - +10.3 (+6.0); 140, 332
     - +26.2 (+17.3)
     - +12.0 (+6.6); 69, 297
     - +22.0 (+11.2)
     - +19.9 (+13.3); 0, 15
   * - ``u_slice1``
     - +9.4 (0.0)
     - +12.3 (+9.3); 4, 279
     - +30.3 (+21.4)
     - +14.6 (+8.3); 3, 185
     - +24.9 (+14.6)
     - +20.4 (+14.2); 0, 6
   * - ``u_slice2``
     - +4.7 (-4.8)
     - +18.3 (+15.5); 0, 0
     - +21.8 (+12.9)
     - +12.4 (+4.3); 45, 276
     - +20.6 (+10.5)
     - +22.4 (+16.2); 0, 0
   * - ``u_slice3``
     - -2.7 (-12.0)
     - +15.8 (+7.3); 20, 162
     - -5.1 (-14.6)
     - +14.8 (+5.5); 58, 170
     - +10.2 (-0.3)
     - +8.9 (+2.5); 224, 284

Release 2.0's slice view asks more hold at these pins than release 1.1's. At the view's smallest slews its
hold arcs on the 332 sample pins rose by 12.8 ps at FF (median, from -13.5 to +25.2 ps a pin) and by 34.0 ps
at SS, and the setup arcs fell by about as much. Inside the slice, the sample data paths hold 1,096 hold
buffers against 1,630 in release 1.1 (``scripts/hold_buffer_groups.py`` on the two final slice DEFs). A
scratch session on the two final slice databases with their FF parasitics gives the reason:

.. list-table::
   :header-rows: 1

   * - slice at FF, sample data pins, median
     - release 1.1
     - release 2.0
   * - mean arrival of the slice's registers
     - 171.0 ps
     - 177.9 ps
   * - clock at the input registers
     - 181.6 ps
     - 182.4 ps
   * - pin to input register
     - 61.0 ps
     - 48.1 ps
   * - slice's own hold slack (worst)
     - +25.6 ps (+15.1)
     - +19.5 ps (+14.5)

Cause
-----

Three things add up in B.

* The slice sets the minimum delay of its sample inputs against the mean arrival of its own registers. In
  release 2.0 that mean came 6.9 ps later while the input registers kept their clock, so the slice's own
  repair needed less delay on these paths and kept less in hand. The pin-to-register path became 12.9 ps
  shorter, and the view handed the same 12.8 ps to the top. With the same clock offsets, the sample pins of
  release 2.0 need about 13 ps more delay at the top than those of release 1.1. That is most of the
  difference between B's 2,134 sample buffers and its 655 in release 1.1, and it holds for A as well.
* In B the tree builder put the four slice pins on a branch two buffers shorter than in A or in release 1.1,
  and slices 0 to 2 already came 9 to 15 ps ahead of the top's registers at SS in the estimate. The
  alignment kept their RVT drivers, and at FF the estimate put their registers 5 ps ahead to 2 ps behind
  the top's, with median hold of 21.8 to 30.3 ps at their sample pins. The route stage's repair, which
  pads to 25 ps on its own estimate, put no buffer on slices 0 to 2, while A's slices, estimated later
  (medians -2.7 to +9.4 ps), took 316 to 583 each. Once routed, B's slices 0 to 2 came 15 to 18 ps later
  at FF than estimated. The flow's 25 ps margin assumes about 20 ps of move, but with the ECO stage's 10 ps
  it covers only 15 ps, so most of these pins arrived at the ECO stage just above its margin (758 of 996
  within 15 ps).
* The ECO stage repairs to 10 ps and also pads ends that meet that margin by little. It found 238 endpoints
  under 10 ps in B, 164 in A and 224 in release 1.1, and in B it padded almost every sample pin of slices 0
  to 2, about 1.5 buffers a pin. We did not trace why it takes 1.5 buffers a pin there and one in A.

The +4.6 ps of sign-off hold at FF is on ``samp3_data[17]`` into ``u_slice3``. Slice 3's leaf buffer stands
177 um from the branch buffer that also drives slice 2's, and in the estimate slice 3 came 32.8 ps late at
SS. The alignment gave it an SLVT BUFx16f, which brought it to -6.0 ps at SS but left it at +28.9 ps at FF.
In the estimates of both release 2.0 tops, slices driven by SLVT cells move 28 to 35 ps later against the
top's registers from SS to FF, and those driven by RVT cells 8 to 18 ps, so an alignment judged at SS alone
leaves an SLVT-driven slice late at FF. Routed, slice 3's registers come 37.5 ps after the top's at FF, 20
to 24 ps after slices 0 to 2, and its sample pins took 565 buffers at the route stage and 88 in the ECO
stage. In A all
four drivers are SLVT and the slices lie within 10 ps of each other at FF. A's thinnest hold at FF (+9.6 ps)
is on slice 3 too.

B's worse figures before the ECO stage (setup -15.5 ps, hold -18.5 ps) do not explain the buffer count. The
setup miss was five endpoints, the worst the address register ``ram_address[0]`` of calibration channel 1,
mended by resizing six cells. The hold miss was the single path from ``line_strobe`` to
``u_line_timing.strobe_delay[0]``, which took two buffers.

What the next base-layer spin should do
---------------------------------------

We recommend these changes and made none of them.

* Slice: time the sample inputs against the clock of the input registers, not the mean of all registers.
  A negative minimum input delay on ``samp_*`` derived from the measured offset would do, as release 1.2
  did for the two mask pins. Compare the new slice's hold arcs on ``samp_*`` at SS and FF with the released
  slice's before the tops are laid out, with the 2 ps rule of release 1.2's view comparison. That moves
  about 13 ps of delay at FF back into the slice, where it stood in release 1.1, and leaves the top's
  sample padding near release 1.1's.
* Top clock: keep the four slice pins at one depth of the tree, with drivers of one threshold, and judge
  the alignment at FF as well as SS. Bound the spread of the four slices at FF on the routed tree (now 24 ps
  in B and 10 ps in A).
* Top repair: the route stage reads the slices' clock from an estimate that missed the routed tree by 4.6 to
  18.2 ps at FF in these three layouts. Either measure the slices' offset on a routed clock before hold
  repair, or give the sample pins a route-stage margin that covers the ECO stage's 10 ps plus the largest
  move seen (about 30 ps), so that the sample padding goes in while cells can still move and not as a
  rip-up on the routed database. A wider margin costs setup on the sample paths where the move is small
  (A's worst setup at SS, +26.0 ps, is a sample path), so measuring the offset is the better choice.

Runs and commands
-----------------

Lines from the runs, shortened:

.. code-block:: text

   HOLD_BUFFERS: build/heather_tdi/a/final.def: 5433 hold buffers in 76 groups, 4665 of them in build/heather_tdi/a/routed.def, 768 added, 0 removed
   HOLD_BUFFERS: build/heather_tdi/b/final.def: 5945 hold buffers in 104 groups, 4321 of them in build/heather_tdi/b/routed.def, 1624 added, 0 removed
   HOLD_BUFFERS: .../r11/build/heather_tdi/b/final.def: 3734 hold buffers in 78 groups, 3262 of them in .../r11/build/heather_tdi/b/routed.def, 472 added, 0 removed

   eco: before, setup -15.5 ps, hold -18.5 ps        (B, release 2.0)
   eco: after, setup 6.5 ps, hold 9.2 ps
   slice clock: u_slice3 driven by clkbuf_leaf_3_clk_core (BUFx16f_ASAP7_75t_SL), registers +32.8 ps from the top's at SS before, -6.0 ps after (+28.9 ps at FF)

   u_slice3: clock pin 224.2 ps, registers at 398.3 ps, +37.5 ps from the top's      (B, routed, FF)
   hold/func/FF 0.004637 ns (at least 0), samp3_data[17] to u_slice3/samp_data[17]   (B, sign-off)

* ``make hold-buffers VARIANT=a`` and ``VARIANT=b`` on the development build. Release 1.1 used the same
  target with ``BUILD`` set to the clone's build folder.
* ``make hold-margins`` for each revision on ``routed.odb``, and with
  ``HOLD_MARGIN_ODB=build/heather_tdi/<rev>/cts.odb HOLD_MARGIN_PARASITICS=placement`` for the estimate.
  Release 1.1 was read in the same way.
* ``make hold-buffers-case``: the small layout gives its two groups, and the same layout cut off inside its
  nets fails (``HOLD_BUFFERS FAIL: ... ends inside a statement or section``).

Not checked
-----------

* Revision A of release 1.1 was not rebuilt, so its 1,087 ECO buffers are not grouped.
* No sign-off was run. The sign-off figures are those of the clean-clone run of release 2.0.
* The route stage's own global-route estimate was not read. The estimate columns are the clock tree
  stage's placement estimate, and the route stage's view of B's slices 0 to 2 is inferred from it putting
  no buffer there.
* Our reads time one corner a session. The ECO stage times both corners together and picks its input
  reference register over both, so its 238 failing endpoints in B are more than the 175 sample pins under
  10 ps in our FF read (in A both give 164).
* The slice figures in the last table come from a scratch session and are not kept as a script. Why the
  slice's mean arrival moved 6.9 ps later in release 2.0 was not traced.
* Why the tree builder gave B's slices a shorter branch was not traced, nor were the setup and strobe
  misses before B's ECO stage beyond their endpoints.
