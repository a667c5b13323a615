Flat timing against the top's own timing
========================================

Each clock's port budgets at the top count from one register clock pin, the reference pin. The SDC
asks for the register whose arrival, taken midway between early and late, lies nearest the mean over the
clock's rising-edge registers (macros and clock gates left out). In the top's own timing the slices are
timing views, so the mean covers the top's registers alone. In the flat run the slices' registers are
visible and make up most of the mean, so the reference pin, its arrival and every port path can move
with it. The two reset inputs have no reference and count from the clock edge.

The figures below come from ``make check-flat`` and ``make flat-compare`` as run by the clean-clone run
of commit 796a7f2 (make -j3 signoff), on revisions A and B. Both kinds read each revision's final top
netlist and parasitics. The flat kind adds the slice's final netlist and parasitics, and the block kind
(the top's own timing) the slice's timing view of the corner. Every figure rests on the typical-only
views of the register file and the calibration RAM, so the figures are estimates.

Since commit 8e95017 the slice's abstract carries the slice's own V4 and V5 cuts in the edge bands, and
both tops were routed again. The flat figures moved by a few ps, and the causes below are unchanged.

Verdicts
--------

The flat check passes in both revisions, in both modes and at both corners, with no negative slack.
Revision B's setup margin at SS (+9.9 ps) sits on a status output of the top, not inside a slice.

.. list-table:: Flat check (ps)
   :header-rows: 1

   * - revision, mode
     - verdict
     - setup at SS
     - worst setup path
     - hold at FF
     - worst hold path
   * - A func
     - pass
     - +13.1
     - ``u_slice0/u_merge.long_low[6]`` to ``u_slice0/u_merge.linear[18]``
     - +10.3
     - ``u_slice0/u_steering.sample[123]`` to ``sample[83]``
   * - A shift
     - pass
     - +4,667.4
     - ``u_status.status[2]`` to ``status_fifo_overflow``
     - +10.3
     - as func
   * - B func
     - pass
     - +9.9
     - ``u_status.status[0]`` to ``status_line_error``
     - +10.3
     - as A
   * - B shift
     - pass
     - +4,646.0
     - ``u_status.status[0]`` to ``status_line_error``
     - +10.3
     - as A

Hold at SS is +27.9 ps in every run, on ``u_slice0/g_port[4].u_port.loop_match`` to ``write_word[54]``.
In the top's own timing the worst setup at SS is +15.7 ps (A) and +6.6 ps (B), and the worst hold at FF
is +9.4 ps (A) and +9.7 ps (B).

Reference pins
--------------

Arrivals are early / late in ps, and the mean is that of the registers in each kind. ``clk_link``
budgets count from the same register in both kinds and both modes, because that clock reaches no slice
register: ``u_link_fifo.pix_data[38]`` at SS (245.9 / 279.6) and ``pix_data[69]`` at FF (133.4 / 151.6)
in revision A, ``u_link_fifo.g_write_sync[2].u_sync.meta`` at SS (301.2 / 342.2) and ``pix_data[93]``
at FF (170.4 / 193.0) in revision B.

.. list-table:: ``clk_core`` reference pins
   :header-rows: 1

   * - revision, mode, corner
     - top's own timing
     - flat
     - mean, own / flat
   * - A func SS
     - ``g_channel[2].u_calibration.queue_word[0][15]``, 622.8 / 707.3
     - ``u_slice2/u_steering.sample[348]``, 621.5 / 709.4
     - 665.1 / 665.4
   * - A func FF
     - ``u_link_fifo.memory[3][18]``, 345.6 / 392.4
     - ``u_slice0/u_knee_config.segment_base[12]``, 361.5 / 412.5
     - 369.0 / 387.0
   * - A shift SS
     - ``u_link_fifo.memory[6][58]``, 622.1 / 708.2
     - ``u_slice2/u_steering.sample[230]``, 621.4 / 710.2
     - 665.1 / 665.8
   * - A shift FF
     - ``g_channel[3].u_calibration.response_data[34]``, 345.9 / 392.2
     - ``u_slice2/g_port[9].u_port.write_address[4]``, 361.9 / 412.5
     - 369.0 / 387.2
   * - B func SS
     - ``u_gather.g_slice[2].u_pixel.g_stages.stage[1][7]``, 594.8 / 674.8
     - ``g_channel[2].u_decoder.payload[34]``, 598.1 / 677.1
     - 634.8 / 637.6
   * - B func FF
     - ``u_gather.g_slice[0].u_pixel.g_stages.stage[0][0]``, 338.5 / 383.0
     - ``u_slice2/g_port[12].u_port.add_sample[18]``, 345.6 / 394.2
     - 360.8 / 369.9
   * - B shift SS
     - ``g_channel[3].u_calibration.queue_word[0][54]``, 594.8 / 675.0
     - ``u_slice0/g_port[15].u_port.issue_sample[10]``, 595.7 / 680.3
     - 634.9 / 638.0
   * - B shift FF
     - ``u_gather.g_slice[1].u_pixel.g_stages.stage[2][11]``, 338.7 / 382.9
     - ``u_link_fifo.memory[14][87]``, 346.6 / 393.5
     - 360.8 / 370.1

At SS the flat mean lies within 3 ps of the top's own, so the reference hardly moves (A by -1.3 / +2.1
and -0.7 / +2.0 ps, B by +3.3 / +2.3 and +0.9 / +5.3 ps). At FF the flat mean is 9 to 18 ps later than
the top's, and the flat reference is later by 7.1 to 7.9 / 10.6 to 11.2 ps in B and 15.9 to 16.0 /
20.1 to 20.3 ps in A. In B the register nearest the flat mean is one of the top's in func SS and in
shift FF. The run prints each reference like this::

   REFERENCE block func SS clk_core: u_gather.g_slice[2].u_pixel.g_stages.stage[1][7]$_DFF_P_/CLK, early 594.8 ps, late 674.8 ps, mean of the registers 634.8 ps, 1370 ports
   REFERENCE func SS clk_core: g_channel[2].u_decoder.payload[34]$_DFF_P_/CLK, early 598.1 ps, late 677.1 ps, mean of the registers 637.6 ps, 1370 ports

What moved
----------

Each mode and corner has 7,648 checks, setup and hold at 1,472 ports and 2,352 slice pins. A port that
feeds a slice is counted once as the port and once as the slice pin, with the same path. The comparison
splits each change of slack into launch, capture, common path credit, slice and top parts and names the
largest. On a port path the launch part (input) or the capture part (output) is the change of the
reference arrival. A positive figure is more slack in the flat run.

.. list-table:: Checks that moved by more than 2 ps, by largest part
   :header-rows: 1

   * - revision, mode, corner
     - moved
     - reference arrival
     - common path credit
     - slice clock pin and arcs
     - top pin load
   * - A func SS
     - 7,173
     - 7
     - 22
     - 7,120
     - 24
   * - A func FF
     - 6,789
     - 5,444
     - 14
     - 931
     - 400
   * - A shift SS
     - 7,158
     - 0
     - 22
     - 7,120
     - 16
   * - A shift FF
     - 6,791
     - 5,456
     - 4
     - 931
     - 400
   * - B func SS
     - 7,277
     - 10
     - 10
     - 7,244
     - 13
   * - B func FF
     - 7,172
     - 5,444
     - 12
     - 1,540
     - 176
   * - B shift SS
     - 7,263
     - 660
     - 60
     - 6,530
     - 13
   * - B shift FF
     - 7,174
     - 5,454
     - 4
     - 1,540
     - 176

That makes 27,911 moved checks in revision A and 28,886 in revision B, against 27,868 and 28,883 in the
development build of commit 8e95017. The next table gives the range of each part over the moved checks
in functional mode.

.. list-table:: Range of each part, functional mode (ps)
   :header-rows: 1

   * - revision, corner
     - change
     - reference arrival
     - common path credit
     - slice
     - top
   * - A SS
     - -28.7 to +21.4
     - -2.1 to 0.0
     - -26.6 to +15.7
     - -6.9 to +7.8
     - -8.6 to +6.9
   * - A FF
     - -41.9 to +43.0
     - -20.1 to +15.9
     - -21.7 to +24.9
     - -4.8 to +4.6
     - -6.8 to +7.5
   * - B SS
     - -22.0 to +17.5
     - -2.3 to +3.3
     - -19.7 to +14.2
     - -10.8 to +19.2
     - -8.7 to +9.6
   * - B FF
     - -28.9 to +24.3
     - -11.2 to +7.1
     - -17.7 to +13.6
     - -5.0 to +5.7
     - -6.8 to +7.5

The four causes are these.

* Reference arrival. An input's setup slack changes by minus the change of the reference's late arrival
  and its hold slack by the change of the early one. An output's setup changes by the early change and
  its hold by minus the late change. This is the largest part of every input move at FF, where the flat
  reference is 7 to 21 ps later.
* Common path credit. The timer credits an output budget with the clock path that the launching register
  shares with the reference pin, and an input budget with none. The credit depends on where the chosen
  register sits in the tree, so it moves whenever the reference does. It moved only on the ``clk_core``
  outputs (the status outputs and ``scan_out[0]`` to ``[18]``), on 5 to 22 of them in each run, by up to
  27.4 ps in A (shift SS, ``scan_out[17]``, 67.3 ps of credit in the top's own timing and 39.9 ps flat)
  and 37.5 ps in B (shift SS, ``scan_out[16]``, 61.0 and 23.5 ps). In A at func SS the outputs of slice 2
  (``scan_out[8]`` to ``[11]``) gain 15.7 ps (39.9 to 55.6 ps), since the flat reference in slice 2
  shares more of their branch, while the status outputs keep their 26.6 ps.
* Slice clock pin and view arcs. The view gives ``clk_core`` as a lumped load of 26.4 fF (27.6 fF at FF).
  The top's leaf buffer that feeds it therefore arrives later in the block kind than in the flat run,
  where the resistance of the slice's clock wire shields part of that load. The slice's registers are
  clocked that much earlier in the flat run, so inputs into a slice lose setup and gain hold, and slice
  outputs gain setup and lose hold. The view's own arcs add about 1 ps at SS and almost nothing at FF.
  At SS this part is about 4 to 6 ps in A and 5 to 9 ps in B on nearly every path through a slice,
  which is why almost all checks move. In release 1.2 the flat reference was 5.6 ps earlier at SS and
  offset this part on the inputs' setup, and about 4,000 checks moved there.
* Pin loads in the view. The data pins are lumped as well (18.0 fF on ``samp_valid``, 14.8 fF on
  ``samp_column[3]``), so the top's drivers of the widely loaded slice inputs (``samp*_valid``,
  ``samp*_column``, ``samp*_block``) are up to 9.6 ps faster in the flat run, and the same delay turns up
  again in the slice part with the opposite sign. On the ``hdr_packet`` outputs at FF the view's output
  slew into the top's long wires (154 ps on ``u_slice1/hdr_packet[43]``, against 69 ps flat) differs from
  the flat run's, and the top's logic behind the pin comes out 1.5 to 5.2 ps faster in the flat run.

.. list-table:: Late arrival of the top's leaf clock buffers that feed the slices (ps, own / flat)
   :header-rows: 1

   * - buffer
     - A, SS
     - A, FF
     - B, SS
     - B, FF
   * - ``clkbuf_leaf_0_clk_core``
     - 394.1 / 389.9
     - 232.6 / 230.7
     - 367.1 / 358.4
     - 207.2 / 203.3
   * - ``clkbuf_leaf_1_clk_core``
     - 392.2 / 386.9
     - 226.9 / 224.5
     - 364.2 / 356.0
     - 204.3 / 200.8
   * - ``clkbuf_leaf_2_clk_core``
     - 396.5 / 391.2
     - 231.4 / 229.1
     - 364.2 / 355.6
     - 209.2 / 205.5
   * - ``clkbuf_leaf_3_clk_core``
     - 397.6 / 393.8
     - 236.8 / 235.2
     - 364.6 / 360.8
     - 230.4 / 228.6

Buffer ``n`` feeds slice ``n``. In revision B the buffers of slices 0 to 2 move by 8.2 to 8.7 ps at SS,
against 3.8 to 5.3 ps in A, so B's slice part is larger. They switch with about 50 ps of slew in the
top's own timing and 48 ps flat, against 18 to 38 ps in A.

Every listed move is covered by these causes. The five parts of a move always add up to it, since the
comparison takes the last part as the remainder, so we checked each part against its cause.

* On every listed row the top's end of the worst path (its start for a slice input, its end for a slice
  output) is the same register or port in both kinds, so no move comes from a different path on the top.
* On each of the 10,822 (A) and 10,931 (B) listed port checks the reference part equals the change of
  the reference pin's early or late arrival within 0.1 ps.
* The credit part is non-zero only on paths that end at a ``clk_core`` output port.
* The 59 (A) and 74 (B) listed paths that cross no slice (``line_strobe``, ``scan_in``, ``scan_out`` and
  the status outputs) leave at most 0.2 ps (A) and 0.1 ps (B) beside the reference and credit parts.
* On the paths that cross a slice (27,852 in A, 28,812 in B) the slice part lies within 2 ps of that
  slice's change at its leaf buffer, taking the early or late arrival as the check uses it, except on
  110 (A) and 96 (B). Of these, 106 and 86 are the widely loaded and ``hdr_packet`` pins above, where the
  top part is at least 3 ps and of the opposite sign. The other 4 and 10 are 2.1 to 2.2 ps from it. They
  are the setup checks at SS of ``cal_req_valid`` of slices 1 and 2 (A) and of ``cal_req_valid``,
  ``scan_out[2]`` and ``scan_out[3]`` of slice 3 with the ports ``scan_out[14]`` and ``[15]`` (B), where
  the view's arcs make up the rest.

No listed move is left without a cause. A few rows of the func SS listing of revision B, with the first
twelve of its columns::

   check  point                        kind       block   flat    change  launch  top   slice  capture  crpr   largest
   setup  samp3_data[53]               input      39.66   32.70   -6.96   -2.3    +0.0  -4.7   -        +0.0   slice
   hold   samp0_valid                  input      65.44   71.05   +5.61   +3.3    -8.5  +10.8  -        -0.0   slice
   setup  scan_out[14]                 output     49.71   58.98   +9.27   -       -0.0  +6.0   +3.3     +0.0   slice
   setup  status_fifo_overflow         output     106.53  124.07  +17.54  -0.0    +0.0  -      +3.3     +14.2  crpr
   setup  u_slice3/cal_req_valid       slice_out  51.84   58.43   +6.59   -       +0.6  +6.0   +0.0     +0.0   slice

Worst boundary paths
--------------------

.. list-table:: Worst boundary check in each kind, functional mode (ps)
   :header-rows: 1

   * - revision, check
     - top's own timing
     - flat
   * - A setup SS
     - ``u_slice3/cal_req_valid``, +15.7
     - ``u_slice3/cal_req_valid``, +22.0
   * - A hold SS
     - ``scan_in[18]``, +38.8
     - ``scan_in[18]``, +37.5
   * - A setup FF
     - ``line_strobe``, +167.3
     - ``line_strobe``, +147.2
   * - A hold FF
     - ``samp3_data[53]``, +9.4
     - ``samp3_data[53]``, +27.0
   * - B setup SS
     - ``status_line_error``, +6.6
     - ``status_line_error``, +9.9
   * - B hold SS
     - ``line_strobe``, +44.3
     - ``line_strobe``, +47.6
   * - B setup FF
     - ``line_strobe``, +160.6
     - ``line_strobe``, +149.5
   * - B hold FF
     - ``samp3_data[17]``, +9.7
     - ``samp3_data[17]``, +18.9

The worst boundary path is the same in both kinds in every mode and corner of both revisions, and its
slack moves by the causes above. ``u_slice3/cal_req_valid`` (to ``g_channel[3].u_calibration.count[2]``)
gains 6.2 ps, mostly through slice 3's earlier clock. In A at func SS the inputs into the slices lose up
to 8 ps at the same time, so ``samp1_data[278]`` comes within 0.8 ps of it in the flat run (+22.8 ps).
``line_strobe`` at FF loses setup and the ``samp3_data`` inputs gain hold by the later flat reference,
and the inputs gain another 1.7 to 2.2 ps of slice part. ``status_line_error`` in B gets the same 23.5 ps
of credit in both kinds and gains 3.3 ps, the change of the flat reference's early arrival. Shift mode
has the same worst hold paths, and its worst setup paths are the status outputs in both kinds (A
``status_fifo_overflow``, +4,668.0 / +4,667.4 ps, B ``status_line_error``, +4,636.2 / +4,646.0 ps).

The worst path of the whole run does differ. In A at func SS the flat run's worst setup is the merge path
inside slice 0 (+13.1 ps), which the top's own timing never sees. At FF the flat run's worst hold in both
revisions is the steering path inside slice 0 (+10.3 ps), while the ``samp3_data`` inputs gain 9.3 (B)
and 17.6 ps (A) of hold in the flat run.

Output budgets rest on the common path credit
---------------------------------------------

This is a weakness of the constraints. The ``clk_core`` outputs (``status_*`` and ``scan_out[0]`` to
``[18]``) meet their budgets partly through the common path credit between the launching register and
the reference register. An outside receiver shares none of the block's tree below ``clk_core``, so that
credit is not margin that the chip can count on. Its size follows the choice of reference register,
which the release 1.2 history below shows to be fragile.

In the top's own timing at func SS, revision B's ``status_line_error`` has +6.6 ps of setup slack with
23.5 ps of credit, so -16.9 ps without it. Two more outputs would fail without the credit.

.. list-table:: Outputs with the least setup slack without the credit, top's own timing, func SS (ps)
   :header-rows: 1

   * - revision, output
     - slack
     - credit
     - slack without the credit
   * - B ``status_line_error``
     - +6.6
     - 23.5
     - -16.9
   * - B ``scan_out[4]``
     - +10.7
     - 23.5
     - -12.8
   * - B ``scan_out[0]``
     - +16.4
     - 23.5
     - -7.1
   * - A ``scan_out[14]``
     - +43.5
     - 39.9
     - +3.6
   * - A ``scan_out[10]``
     - +46.3
     - 39.9
     - +6.4
   * - A ``status_fifo_overflow``
     - +39.2
     - 26.6
     - +12.6

In revision A no output fails without the credit. Revision B's ``status_line_error`` path carries three
hold buffers (``hold4576`` to ``hold4578``, 107 ps at SS) that revision A's path does not, and has 35 ps
less setup slack. The ``clk_link`` outputs keep at least 213 ps without their credit. We have not changed
any constraint. Whether an output budget should take the credit is for the constraints to decide.

Sign-off's own timing of the same tops disagrees with the block kind on these outputs. It gives revision
B's worst output setup at SS as +66.9 ps on ``scan_out[4]``, where the block kind has +10.7 ps on the same
output (56.2 ps less) and +6.6 ps on ``status_line_error`` as its worst. For revision A it gives +88.8 ps
on ``scan_out[14]``, where the block kind has +43.5 ps (45.3 ps less) and +39.2 ps on
``status_fifo_overflow`` as its worst. The constraints that sign-off applies carry the same output
budgets but count them from another reference register (``g_channel[3].u_decoder.cfg_valid`` in B,
``g_channel[0].u_calibration.ram_write_data[16]`` in A). We did not trace how much of the difference
comes from that register's arrival and how much from its credit.

History: the status_line_error move of release 1.2
--------------------------------------------------

Release 1.1's flat run of revision A had ``status_line_error`` as its worst path at func SS, at +4.5 ps.
In release 1.2 the flat worst path became ``u_slice2/u_merge.weight_low[18]`` at +11.8 ps, because
``status_line_error`` rose to +17.7 ps. We traced it to a change of reference register. The column mask
ECO added nine registers to each slice, which moved the mean by 0.031 ps, and the register nearest it
changed from ``u_slice2/u_compander.line_slope[32]`` to ``u_slice0/g_port[6].u_port.forward_word[45]``.
The arrival hardly changed (-0.1 ps), but the new register shares two more buffers of the tree with
``u_status.status[0]``, and the status outputs' credit rose from 23.3 to 36.6 ps. In shift mode at SS the
same cause went the other way and ``status_line_error`` lost 12.9 ps.

Runs
----

The check-flat and flat-compare figures are those of the clean-clone run of commit 796a7f2 (make -j3
signoff), where each mode and corner runs in a session of its own. The leaf buffer arrivals and slews,
the slew on ``u_slice1/hdr_packet[43]`` and the ``status_line_error`` path come from separate sessions of
``scripts/flat_timing.tcl`` on the same run's netlists, parasitics and views in func mode, with a few
queries added, in a scratch script that is not part of the project. The view's pin loads were read from
the same run's views. Sign-off's output figures and reference registers come from that run's own timing
of each top.

.. list-table::
   :header-rows: 1

   * - target
     - revision A
     - revision B
   * - ``make check-flat``
     - pass in all four runs
     - pass in all four runs
   * - ``make flat-compare``
     - pass, 27,911 checks moved by more than 2 ps
     - pass, 28,886 checks moved by more than 2 ps

Not checked
-----------

* The bad-input cases (``make check-flat-case`` and ``make flat-compare-case``) were not part of these
  runs.
* The view's arcs (about 1 ps at SS) were measured on the development build of commit 8e95017 and not
  again. The last ps or so of the slice part lies in them and is not traced further.
* We did not trace why revision B's leaf buffers of slices 0 to 2 switch more slowly than A's, nor why
  B's ``status_line_error`` path carries hold buffers.
* Each row holds only the worst path through its point. A second path through the same point that moved
  more is hidden behind it.
* 74 slice pins have no path in either kind (unused ``cal_rsp_data`` bits, ``hdr_packet[64]`` to
  ``[67]``, ``cfg_payload[31]``, ``pix_valid`` and ``pix_sol`` of slices 1 to 3, and the scan controls
  held by case analysis).
* The cause of the gap between sign-off's output setup figures and the block kind is not traced beyond
  the choice of reference register.
