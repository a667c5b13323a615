Column mask ECO (release 1.2)
=============================

Release 2.0 has the mask in its RTL, and the files named here are those of commit ``05c92a8``, which builds release 1.2. The ECO adds the column mask of *Plan of heather-tdi* at that commit, section ECO after release 1.1: column mask, to release 1.1's final slice. ``make eco`` runs ``eco/column_mask.tcl`` on ``build/tdi_slice/final.odb``, finishes the database as release 1.1's final stage does, writes the slice's views and then each revision's top views on them. The tops keep release 1.1's netlist, placement and wires. Figures below come from the clean-clone run of release 1.2 (``runs/signoff_runs.rst``), whose layouts are the same as those of the runs they were first read from.

Netlist difference
------------------

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - what
   * - SDFHx1 (RVT)
     - 9
     - ``u_merge.cal_word[26]``, ``[58]``, the six mask stages of the merge, ``u_compander.select_mask``
   * - AND2x2
     - 32
     - 20 on ``select_linear``, 12 on ``distance_base``
   * - BUFx2
     - 12
     - an input buffer and five hold buffers on each mask pin
   * - INVx1
     - 6
     - between the mask stages, for the QN-only scan flops
   * - OAI22x1
     - 1
     - the half select
   * - total
     - 60
     - goal at most 64 (sign-off ``cells_added`` 60, ``cells_removed`` 0, ``cells_moved`` 0, ``cells_resized`` 0)

703 filler and decap cells gave way and the filler went back into what was left. The script removed the wires of 121 nets with a new or changed pin, eight of them leaf clock nets that kept their wires and gained a branch. The router laid nine more nets again that have no changed pin (``_00765_``, ``_00787_``, ``_00788_``, ``_00822_``, ``_00846_``, ``_00853_``, ``_16022_``, ``net4058``, ``net7852``), all in the dense compander area beside the new AND gates, to clear access to the new cells' pins; sign-off counts 131 nets rerouted. Marking every other net do-not-touch during the route changed nothing. A scratch run of a changed script, outside this release, also moved every new cell from under old M1 and M2 wires (a placement blockage where the cell stood, then legalization again, twelve rounds until none was left); the router then laid three nets without a changed pin again (``_00829_``, ``_00852_``, ``_00853_``), which the new nets' own routes displace. This misses the plan's rule that only nets with a changed pin are rerouted, and it stands in ``signoff/pending``. The slice's views stay within 2 ps of release 1.1's (below), so the top does not see these nets.

The new registers hang on eight leaf clock nets, none of which clocks a boundary register, and each entered its scan chain ahead of the nearest register whose leaf and scan source are not boundary either:

.. list-table::
   :header-rows: 1

   * - chain
     - release 1.1
     - release 1.2
     - inverts
   * - 0
     - 2,654
     - 2,654
     - no
   * - 1
     - 2,654
     - 2,656
     - no
   * - 2
     - 2,654
     - 2,658
     - no
   * - 3
     - 2,654
     - 2,657
     - yes

The ECO's routed netlist with its scan chains is proved equal to the patched RTL with ``scan_en`` held at 0 (``make equiv-eco``), and the same run against release 1.1's RTL finds them different (``make check-equiv-eco-case``). Sign-off's ``equiv`` and ``rtl`` checks compare the ECO slice with the resynthesized patched RTL and pass.

Slack before and after
----------------------

Sign-off of release 1.1's slice against sign-off of the ECO slice, in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, func, SS / TT / FF
     - +17.4 / +164.3 / +213.0
     - +17.4 / +164.5 / +213.0
   * - hold, func, SS / TT / FF
     - +28.5 / +17.4 / +10.7
     - +28.5 / +17.4 / +10.7
   * - clock latency (mean), skew
     - 316.8, 29.1
     - 316.9, 29.1
   * - port skew
     - 15.9
     - 15.9
   * - static drop (VSS)
     - 0.420%
     - 0.420%

The hold of the two mask pins inside the slice, against the ECO's minimum input delay of -20 ps, is 18.3 ps and 20.0 ps at FF in the ECO stage's own extraction (12.2 and 14.3 ps on placement estimates, where the buffers are chosen against 8 ps).

Views
-----

``make compare-views-eco`` compares every arc of release 1.1's slice views with the ECO's, at SS, TT and FF:

.. code-block:: text

   SS largest delay         0.530 ps  pix_data[10] rising_edge from clk_core cell_fall (1,5)
   SS largest setup         1.650 ps  cal_rsp_data[32] setup_rising from clk_core rise_constraint (2,8)
   SS largest hold          1.460 ps  cal_rsp_data[32] hold_rising from clk_core rise_constraint (3,8)
   SS largest insertion     0.020 ps  clk_core min_clock_tree_path positive_unate cell_fall (1,1)
   SS largest pin load      0.411 fF  pix_data[10] rise_capacitance
   FF largest setup         0.760 ps  cal_rsp_data[32] setup_rising from clk_core fall_constraint (3,8)
   FF largest hold          0.671 ps  cal_rsp_data[32] hold_rising from clk_core rise_constraint (8,8)
   FF largest insertion     0.010 ps  clk_core max_clock_tree_path positive_unate cell_fall (1,7)
   VIEWS PASS: SS TT FF, every old arc within 2 ps (largest 1.650 ps, SS setup), index points within 5%,
   pin loads within 0.15 fF, 12 new arcs on cal_rsp_data[26] cal_rsp_data[58]

The 0.41 fF on ``pix_data[10]`` is an output's own load, coupling from a new wire beside it, and the output's arcs take it within 0.53 ps. Input pins are held to 0.15 fF, which the weakest driver at the top (INVxp67, about 9.6 ps a fF at SS) turns into 1.5 ps. The slice's LEF, and both tops' LEFs and pin orders, equal release 1.1's (``make check-abstracts-eco``, ``make check-top-frozen-eco``).

Hold of the mask paths at the top
---------------------------------

``make check-mask-hold`` times the eight paths from the top's calibration registers into the mask pins at FF, on the top's extracted wires and the ECO slice's FF view:

.. list-table::
   :header-rows: 1

   * - pin
     - A
     - B
   * - ``u_slice0/cal_rsp_data[26]``, ``[58]``
     - 87.0, 88.0
     - 77.1, 88.5
   * - ``u_slice1/cal_rsp_data[26]``, ``[58]``
     - 73.4, 96.8
     - 81.2, 89.3
   * - ``u_slice2/cal_rsp_data[26]``, ``[58]``
     - 109.8, 109.7
     - 92.9, 102.9
   * - ``u_slice3/cal_rsp_data[26]``, ``[58]``
     - 64.2, 74.7
     - 84.1, 83.0

Every path holds at least 64.2 ps against the 5 ps target. The top's calibration registers and their wires to the slices take far longer at FF than the 25 ps that the plan's derivation of the -20 ps allows for, so the margin is mostly theirs.

Flat timing
-----------

The project's flat timing of the ECO build passes in both revisions, with func setup at SS +11.8 ps (A and B) and hold at FF +11.1 ps. In revision A the worst path is now inside the slice (``u_merge.weight_low[18]``); release 1.1's worst, the ``status_line_error`` output at +4.5 ps, is no longer the worst. That output's budget counts from a register near the mean clock arrival, and we have not traced how the nine new registers moved that reference.

What failed on the way
----------------------

* The first trials hung new registers on the nearest leaf clock net and rerouted those nets. Two new sinks on the leaf of ``cal_word[56]`` moved its arrival by 1.4 ps at SS, and a new scan load on ``cal_word[13]``, whose output also drives ``scan_out[2]``, moved that arc by 6.9 ps at SS (4.3 at TT, 3.0 at FF). The script now keeps boundary registers' leaves and scan neighbours out of reach and leaves leaf clock wires in place.
* A minimum input delay of -25 ps with a target of 15 ps on estimates took six hold buffers a pin and 62 cells; -20 ps, derived as in the plan, and 8 ps take five and 60 cells.
* The first ECO netlist gave a cell and a net the same name, which sign-off's netlist reader refused. The script now stops on such a name.
* Sign-off reads no database of the router, so the ``[frozen]`` start of the slice is release 1.1's final DEF. For the tops, sign-off refuses release 1.1's DEF as the start because the ECO top's DEF is the same file content; their ``[frozen]`` table starts from release 1.1's netlist (ports, netlist, clock tree, logic), and ``make check-top-frozen-eco`` compares the DEF and pin order byte for byte, failing on a copy with one cell moved.
* Sign-off allows at most twelve bench runs, so the ECO's mask test took the place of the second random seed, which now runs as an extra bench with the 16-lane build (mask, workload and calibration). Sign-off's bench check does not judge extra benches; they run, and pass, in its coverage and mutants checks.
* The router laid nine nets without a changed pin again (above). Holding them by do-not-touch changed nothing, and clearing the new cells of old wires brought it to three in a scratch run; this is left open.
