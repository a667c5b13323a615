Spare cells of release 2.0
==========================

Release 2.0 places 39 spare groups in the slice and 12 in each revision of the top (*Plan of heather-tdi*, section Spare cells). The figures below come from ``make check-spares`` in the clean-clone run of commit ``796a7f2`` (``make -j3 signoff``). The trial at the end ran on the slice's final DEF of a development build of commit ``8e95017``, which is byte for byte the slice of that run. The spare maps themselves are ``spare_map.tsv`` in each level's folder of the hand-off folder.

Spare map
---------

Every spare stands exactly on its designed point, since the groups are held on their sites before legalization. Every input is on its group's tie net, every output is open, no spare flop is in a chain, and every spare flop sits on an ungated leaf of its clock tree beside functional registers.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - spare flops
     - leaf nets of the spare flops
     - functional registers on those leaves
     - buffer stages from the clock port
   * - tdi_slice
     - 39 (8 pixel path, 8 calibration and headers, 8 south band, 15 channels)
     - 507
     - 78 on ``clk_core``
     - 37
     - 18 to 23 a net
     - 5
   * - heather_tdi A
     - 12 (4 decoder channels, 2 line timing, 1 gather, 1 link FIFO, 4 RAM pin edges)
     - 156
     - 22 on ``clk_core``, 2 on ``clk_link``
     - 11 and 1
     - 13 to 33 a net (``clk_core``), 13 (``clk_link``)
     - 12 to 13 (``clk_core``), 5 (``clk_link``)
   * - heather_tdi B
     - 12, as A
     - 156
     - 22 on ``clk_core``, 2 on ``clk_link``
     - 12 and 1
     - 13 to 31 a net (``clk_core``), 15 (``clk_link``)
     - 10 to 11 (``clk_core``), 6 (``clk_link``)

With four slices, the block holds 4 x 507 + 156 = 2,184 spare cells, 336 of them flops. The scan shift check counts the 336 spare flops apart from the 46,703 flops on the 20 chains.

The first build with the spares left free to the legalizer failed the check: two cells of the north groups ``ns2`` and ``ns6`` had moved from the core's second row into its last row, which reaches into the 0.6 um band along the north edge that the slice's abstract copies. Keeping the designed points two rows further from the band still left one cell in that row, so the groups are now held (FIRM) on their sites, clear of the taps and of each other, and the legalizer moves the other cells around them.

Trial of the column mask on the clustered groups
------------------------------------------------

The column mask of release 1.2 needs 9 registers (``cal_word[26]`` and ``[58]``, ``collect_mask`` to ``linear_mask``, ``select_mask``), a 2:1 multiplexer for the half select, and 32 clear gates of the form x AND NOT m in front of ``u_compander.select_linear`` (20 bits) and ``u_compander.distance_base`` (12 bits). We mapped it onto the eight clustered groups ``nc0`` to ``nc7`` of the routed slice with a scratch script, which is not part of the project. The script reads the final DEF and the spare map, gives each register the free spare flop nearest its source, builds the multiplexer from one AOI22 and one inverter, and gives each clear gate the free NOR2, AOI22, OAI22 or AND2 nearest its register. A gate is counted whatever polarity of x it needs, since each data bit is available in both from its register's QN and the logic after it. Wire lengths are Manhattan distances between cell centres, or from the port pin.

The mask fits the cluster: it takes 9 of the 16 spare flops and 34 of the cluster's gates, with 1 to 5 clear gates from each group.

.. list-table::
   :header-rows: 1

   * - connection
     - count
     - total (um)
     - median (um)
     - longest (um)
   * - ``cal_rsp_data[26]`` and ``[58]`` pins to the mask registers
     - 2
     - 152
     - 62.4 and 89.1
     - 89.1
   * - half select (``u_forward.sum_column[0]``) to the multiplexer and its inverter
     - 2
     - 79
     - 78.0
     - 78.0
   * - mask multiplexer and register chain
     - 9
     - 36
     - 2.0
     - 20.8
   * - data bit to clear gate
     - 32
     - 918
     - 27.8
     - 38.5
   * - mask to clear gate
     - 32
     - 864
     - 27.3
     - 33.2
   * - clear gate to register D
     - 32
     - 535
     - 12.7
     - 38.2

In all, 109 new connections take about 2.6 mm of wire. The longest are the two calibration bits, which come from the north edge east of the cluster, and the half select, whose register stands in the forwarding logic. Both start register-to-register paths of a whole cycle into the mask registers. The clear gates sit between the merge's ``linear`` registers and the compander's select stage, so a data bit crosses about 28 um to its gate and 13 um on to its register, a round trip of about 40 um against the 100 um of the review's case (design review, row B1), for which the review estimated 100 to 150 ps a bit at SS. The trial checks places and lengths only. It made no layout, timed none of these paths, and did not look at routing space in the compander's dense area, so a metal-only change of this kind still has to be timed on its own layout.
