Plan of heather-tdi
===================

heather-tdi is the time-delay-integration combiner of the wafer-inspection sensor's logic die. It covers 2,048 of the chip's 8,192 columns. For every column and object line it sums 28 long-exposure and 4 short-exposure 10-bit samples, merges the two sums into one high-dynamic-range value and compands that value to a 12-bit pixel. The block is built on ASAP7 at 1.5 GHz (release 3.0; 1.35 GHz up to release 2.1) as four identical hardened slices (``tdi_slice``, instances ``u_slice0`` to ``u_slice3``) under the top level ``heather_tdi``.

Each slice owns 512 columns and 36 1R1W 128x64 macros. The top holds the packet decoder, the line timing, four 256x64 single-port calibration macros and the output gather onto the link clock. What is seen at the ports, the packet and register formats, the reset rules and the exact arithmetic are given in *Interface of heather-tdi*.

Design
------

We take one sample beat per ``clk_core`` cycle and slice. At ``LANES = 32`` a beat carries all 32 stages of one column, so a line of 512 columns takes at least 513 cycles including its header beat (2.92 MHz line rate at 1.5 GHz). At ``LANES = 16`` a beat carries half of a column's stages and a line takes twice as long. Synthesis first counts the slice at 32 lanes. We then keep 32 or 16, whichever brings the slice nearer 65,000 cells, and only the sign-off capacity of about 110,000 synthesized cells in one level may take it below 16.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core clock
     - ``clk_core``, 666.6 ps (1.5 GHz) from release 3.0 and 740.7 ps (1.35 GHz) before, SS 0.63 V 100 C for setup, SS and FF for hold
   * - link clock
     - ``clk_link``, 1.0 ns, asynchronous to ``clk_core``
   * - modes
     - functional, and scan shift with both clocks at 100 MHz
   * - macros
     - 144 ``fakeregfile_128x64`` (36 a slice), 4 ``fakeram_256x64`` at the top
   * - cells (requirements' estimate)
     - 65,000 a slice, 30,000 at the top, 290,000 in all
   * - cells (measured, synthesized)
     - 37,901 a slice at ``LANES = 32``, 12,129 at the top, 163,733 in all
   * - output
     - one 12-bit pixel a cycle from each slice, packed into 96-bit words on ``clk_link``

Data flow
---------

The sensor interface abuts the south edge and drives the four slice buses in lockstep. Every line starts with a header group and then carries one sample beat per column in whatever order the sequencer programs. The timing generator on the west edge sends ``line_strobe`` ahead of the first header beat, and the slice takes the new line index at the first header beat after ``line_start``. The rules on strobe lead, dropped lines, beat counts and the first lines after reset are given in *Interface of heather-tdi*, sections Line timing and Beat count and column check.

Object line n collects stage s during sensor line t = n + s. During sensor line t a beat therefore touches 32 object lines at once:

* Stages 0 to 27 go to the long sums of lines t down to t - 27.
* Stages 28 to 31 go to the short sums of lines t - 28 down to t - 31.
* Stages 0 and 28 replace the stored sum, so no memory needs clearing.
* Line t - 31 is complete after its stage 31 and is merged in the same beat.

The long sums of lines t - 28 to t - 31 are kept until their short partner is complete. That puts 32 long lines in flight (28 accumulating, 4 waiting) and 4 short lines. A sum field is 16 bits: a saturation flag and a 15-bit sum, which holds 28 x 1023 = 28,644 without clamping.

Lines and slots
---------------

Object line n lives in long slot n mod 32 and short slot n mod 4. A memory word holds four sums, two adjacent slots of two adjacent columns, so a word is named by column bits 8 to 1. Long port p (0 to 15) owns slots 2p and 2p+1 and two macros. Bank g (0 to 7) is ports 2g and 2g+1, four macros in one column of the floorplan. The short bank is built the same way from four more macros, with two ports for short slots 0-1 and 2-3.

.. list-table:: Memory map of a sum port
   :header-rows: 1

   * - field
     - source
   * - macro of the port
     - column bit 8
   * - macro address
     - column bits 7 to 1
   * - half of the word
     - column bit 0 (bits 31:0 for even columns, 63:32 for odd)
   * - field in the half
     - slot bit 0 (bits 15:0 for the even slot, 31:16 for the odd)
   * - field format
     - bit 15 saturation flag, bits 14:0 sum

Stage s of a beat in line t reaches the port of slot (t - s) mod 32. Since each port owns two consecutive slots, a beat updates at most both slots of one column half on a port, and never needs two reads of one macro. At 32 lanes a beat makes one access on each of 15 long ports and on both short ports. The merge read of line t - 31 is one of the 15. It either falls on the word that stage 0 writes (same port, other slot) or on a port whose two slots are both waiting, where it is a read without an update.

Slice pipeline
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - E0
     - input register at the south edge
   * - E1
     - steering: rotate the lanes by t mod 32 so that stage s reaches the port of slot (t - s) mod 32, flag first visits and full-scale samples, request the calibration word from the top
   * - E2
     - read issue on every active port
   * - E3
     - read data registered beside the macro
   * - E4
     - forwarded add: select first visit, forwarded word or read data, 16-bit saturating add, flag OR
   * - E5
     - write issue of the whole current word, merge operands collected
   * - E6 to E13
     - merge and compander, pixel register at the north edge

The pixel latency from beat to ``pix_*`` is fixed and given in *Interface of heather-tdi*, section Pixel stream.

Forwarding
~~~~~~~~~~

A read issued at E2 misses every update whose write lands on or after its own read edge. With the write at E5 these are the three updates one, two and three cycles older than the read. The third one is written on the same edge as the read, and the macro returns an undefined word there (our macro model returns the complement of the stored word). Each port therefore keeps a forwarding table of three entries:

* the E5 sum register, which holds the update one cycle older
* the word written on the last edge
* the word written on the edge before, which is the read's own edge

The table is compared at E4 with the beat's word, column bits 8 to 1. The youngest matching entry replaces the read data as a whole 64-bit word. Every entry holds the complete word, both halves and both slots, and every write writes the whole word. A read without an update (the merge read on a waiting port) issues no write and enters no table entry, but its own read data is forwarded like any other.

If a later timing fix moves the write to k cycles after the read issue (at most five), the table needs k entries, one for each edge from the read's own edge up to the write of the update just ahead of it. Two beats on one word in consecutive cycles meet in the E4 add loop, which runs from the sum register through the select, both adders and saturation back to the sum register in one cycle, 64 bits wide.

Timing of the memory side
~~~~~~~~~~~~~~~~~~~~~~~~~

The macro clock-to-output is 218 ps in its typical-only view, taken as 240 ps with a 10% derate. The macro clock pins are clocked at least 40 ps ahead of the surrounding registers at FF (about 80 ps at SS). That offset adds to the read path and to the hold margin of the macro inputs against their 50 ps hold time at every corner. The plan estimate leaves more than 200 ps of slack on both the read path and the E4 loop at SS, so the merge products and the cross-slice wires will likely limit the slice first. We keep one hold buffer for each macro input in the area plan (about 380 um2 a slice) until the layout shows that they are not needed.

Merge and compander
-------------------

The merge takes the long sum L read back at E3, the short sum S completed by this beat's own stage-31 add, and the column's calibration word (gain ratio G, U8.8, and dark offset D). The dark offset comes off first as L - 28D and S - 4D, each clamped at zero. The rules then apply in this order:

#. L saturated or L >= K2 gives S x G, or full scale where S is saturated too.
#. L <= K1 gives L.
#. Otherwise the value is a blend of L and S x G, weighted by (L - K1) x R and clamped to 0..1.

R is the reciprocal of K2 - K1 and comes in by packet with the knees. The sequencer must keep K1 < K2 <= 28,644, and the rules give a defined result for any values. The linear value is 20 bits wide (4,092 x 256 fits) and is clamped there. The compander maps it to 12 bits over eight segments, each with a knee, a base and a slope. Every product takes at least two stages, which is why the merge and compander need E6 to E13.

.. list-table:: Merge operands and registers
   :header-rows: 1

   * - quantity
     - format
     - source
   * - L, S
     - flag and 15-bit sum
     - sum ports
   * - G
     - U8.8
     - calibration word
   * - D
     - 10 bits
     - calibration word
   * - column mask
     - 1 bit
     - calibration word, bit 26 of the half
   * - K1, K2
     - 15 bits
     - KNEE packet
   * - R
     - U1.16
     - KNEE packet
   * - linear value
     - 20 bits
     - merge
   * - X[i], B[i], M[i]
     - 20 bits, 12 bits, U2.14
     - CURVE packets

The arithmetic, the packet fields and the defaults after reset are in *Interface of heather-tdi*, sections Merge and compander and Header packets.

Column mask
~~~~~~~~~~~

The chip's calibration finds sensor columns that are dead or hot, and the defect-detection block flags them on every line. Bit 26 of a column's calibration half masks the column, and a beat of a masked column gives pixel code 0 in place of the compander's output. Sums, flags, the beat count and column check, the status bits, the framing and the latency are those of an unmasked column, so a column that is unmasked again gives correct pixels as soon as its beats read the new word (*Interface of heather-tdi*, section Masked columns). The mask uses bits that the calibration word already carried, so no port, pin or macro is added for it.

The mask follows the calibration word through the merge:

* ``u_merge.cal_word`` registers bits 26 and 58 with the rest of ``cal_rsp_data``, and the half select that picks the gain and dark offset picks the mask bit too;
* six registers (``collect_mask``, ``offset_mask``, ``partial_mask``, ``weight_mask``, ``blend_mask``, ``linear_mask``) carry it beside the beat's flags to the merge's output, without a reset, as the gain and dark offset have none;
* in the compander ``linear_mask`` clears the input of ``select_linear`` (20 bits), and ``select_mask`` one stage later clears the input of ``distance_base`` (12 bits).

With the linear value at 0 the distance from the knee is 0 whatever the segment, so both slope products are 0, and with the base at 0 as well the pixel is exactly code 0. These two registers are plain copies with room on their paths. The pixel register's inputs end the long product add, and the operands of the last add are 68 bits wide (``product_base`` and the two 28-bit slope products), so we leave both alone. The mask costs 9 registers and 32 gates of the form x AND NOT m, about 7 um2 in the slice's north band.

The top passes the two bits to ``cal_rsp_data[26]`` and ``[58]`` of each slice, and both levels time these pins like the other calibration pins, so the top repairs their hold at its own level. The testbench's ``mask`` run puts masked columns in every compander segment, with saturated long and short sums and at both knees, and sign-off's fault runs plant nine faults of the mask logic (``tests/faults/``), each of which the bench must catch (``runs/mutants.rst``).

Top level
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - line timing
     - Counts ``line_strobe`` and sends ``line_start`` and ``line_index`` (t mod 32) to all four slices with one fixed latency, at least one cycle shorter than the strobe's minimum lead.
   * - packet decoder
     - One channel above each slice. It decodes the slice's header packets and writes its calibration, knee and control registers. Registers shared by the block are written from slice 0's stream only.
   * - calibration
     - One ``fakeram_256x64`` above each slice, a column pair a word. One read for each sample beat, writes queued for cycles without a read.
   * - output gather
     - Takes the four pixel streams over paths of equal latency, packs two beats of four pixels into a 96-bit word and crosses to ``clk_link`` through an asynchronous FIFO of 16 words.
   * - reset and scan
     - The two reset synchronizers, the slice reset pipeline of equal depth to all four slices, and the scan chain stitching to the north-edge pins.

Knee and curve packets write shadow registers. The shadow is copied to an active set for the first beat of the next line, and every beat carries the number of the set it uses down the merge pipeline, so no pixel mixes two sets. The packet model fixes the timing of that copy (see Models below).

A calibration packet writes a whole column pair, because the macro has no write mask. The queue rule and its depth are in *Interface of heather-tdi*, section Calibration. Under sustained traffic the only read-free cycles are header beats, so every header beat must be usable as a write cycle.

The link carries at most 0.75 G words/s at 1.5 GHz (0.675 G at 1.35 GHz) against 1.0 G words/s, so the FIFO does not fill while ``clk_link`` runs. Each reset reaches both sides of the FIFO through a synchronizer in that side's domain, and the pointers are cleared only while both resets are low. A reset of one domain alone makes the read side discard by stepping its Gray pointer one word a cycle, and the write side drops words until the link side reports that it runs with an empty FIFO and a line starts. The link therefore always resumes at a start of line. Reset lengths and port behaviour during each reset are given in *Interface of heather-tdi*, section Resets.

Models
------

The port pipeline and the packet path are model-checked with Rumur. ``make model`` builds and runs both, together with broken variants that must fail. It runs outside CI and needs the ``rumur`` package (``make model-deps``). The counterexamples of the port variants and of the queue depth are kept in ``tests/cases/`` as beat orders, one ``clk_core`` cycle a line, for the testbench's directed orders. A port case gives the column of a sample beat or ``-`` for a cycle without one. A packet case gives ``-``, ``S`` for a sample beat, or ``H`` and the packet of a header beat.

Port model
~~~~~~~~~~

The port model is one long port of two macros with two words each and two columns a word, so its column bits stand for column bits 8, 1 and 0. Every cycle a beat may arrive on any column as an add, a first visit or a read without update. The model runs E2 to E5 cycle by cycle with the full forwarding table, a macro that returns the complement of the stored word for a read on the edge of a write to the same word, and no stall. A ghost copy applies the beats in arrival order. Every write must leave the word equal to the ghost word as of that beat, and every merge operand must equal the ghost sum. Since the writes carry the ghost state of their own beat, this also checks that updates land in arrival order. The pipeline never stalls and every state can take an idle or a beat cycle, so deadlock freedom is trivial here, and Rumur's deadlock check passes.

The model leaves out the following:

* E0 and E1, which only delay the beat.
* The second slot of a half, because an access updates both slots of one half together.
* Sum values. A sum is one bit wide and adds wrap, so that any lost or doubled update shows. Saturation and the flag are left to the testbench.
* Data of words other than macro 0 word 0. Beats on them carry only their column, and since the words are symmetric that word stands for all of them.
* The short bank, 16-lane beats and resets.

Packet model
~~~~~~~~~~~~

The packet model runs one slice in port cycles. Every cycle may be idle, a sample beat, or a header beat with a NOP, CAL (one of two column pairs) or KNEE packet, and the first header beat of a group may start an accepted line when the last accepted start is at least 8 cycles back. It holds the calibration queue with the interface's port-cycle rule and a queue of four places, so that an overrun shows, the calibration RAM, the knee packet path with its shadow register, two active sets and the merge reads at E6 and E13. It checks these properties:

* The queue never holds more than three packets, so no packet is lost.
* A calibration word with no packet left in flight holds the last packet for it. Writes therefore land in queue order, and a later read sees them.
* The active set copied for a line holds exactly the knee packets of the header beats before that line's first header beat.
* No merge reads an active set before its copy or after the next copy into it.
* The queue can always drain (a Rumur liveness property), and no state is stuck.

The model leaves out the calibration RAM's three-cycle request latency (the rule is stated in port cycles), CONTROL packets and status bits, core reset, and the merge stages between E6 and E13. KNEE stands for both knee and curve packets, since one copy takes the whole shadow.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - change from the plan
     - states
     - result
   * - ``port``
     - none
     - 183,440
     - no error, 2 s
   * - ``port_half_key``
     - key on the whole column
     - 9,000
     - fails on columns 0, 1 in consecutive cycles (R1)
   * - ``port_half_write``
     - key on the whole column, half-word writes
     - 38,400
     - fails on columns 0, 1 three cycles apart (R1)
   * - ``port_no_macro_bit``
     - key without column bit 8
     - 1,800
     - fails on columns 0, 256 (R2)
   * - ``port_one_table_entry``
     - no entry for the read's own edge
     - 38,100
     - fails on column 0 twice, three cycles apart
   * - ``packet``
     - none
     - 8,501,768
     - no error, about 170 s
   * - ``packet_queue_depth``
     - queue of two
     - 1,730
     - fails on three CAL header beats followed by two sample beats
   * - ``packet_decode_4``
     - packet path of 4 cycles
     - 36,128
     - fails, a copy replaces the set that the last line still reads
   * - ``packet_decode_6``
     - packet path of 6 cycles
     - 481,460
     - no error
   * - ``packet_decode_7``
     - packet path of 7 cycles
     - 837,124
     - no error
   * - ``packet_decode_8``
     - packet path of 8 cycles
     - 6
     - fails, the first beat of a line reads its set before the copy
   * - ``packet_one_set``
     - one active set
     - 5,980
     - fails, a copy replaces the set that the last line still reads

``port`` and ``packet`` run on two threads. The variants run on one, so that their traces are the shortest, and the knee variants leave out CAL packets to stay small.

Rules fixed by the models
~~~~~~~~~~~~~~~~~~~~~~~~~

* The forwarding table has one entry for each edge from the read's own edge up to the write of the update one cycle older, three entries with the write at E5. The youngest match wins.
* The forwarding key is column bits 8 to 1, the match replaces the whole word, and every write is a whole word. Half-word write enables do not save a key on the column half, because the read on the edge of the partner's write still returns a wrong word for its own half.
* A read without update enters no forwarding entry and takes forwarded data like any other read.
* A calibration queue of three places is enough for every beat order and two are not.
* The line-start copy of the knee shadow runs in beat order with the knee packets. The first header beat of an accepted line passes down the same path as the packets and takes the copy when it leaves that path, before its own packet writes the shadow.
* Two active sets are needed, selected by the line number, and each beat carries its set number to the compander.
* With reads at E6 and E13 and accepted line starts at least 8 cycles apart, a knee packet whose header beat is at E0 in cycle m must reach the shadow register in cycle m + 5, m + 6 or m + 7. The copy for a line's first header beat reaches the active set at the same point of the same path.

Floorplan
---------

The block is about 3.3:1. The four slices stand in a row along the south edge, above a thin strip that holds the top's input buffers. The top band along the north edge holds the calibration macros, each above its slice in R0 or MY with its pin edge towards the slice's calibration pins, a decoder channel above each slice, the line timing at the west end next to ``line_strobe`` and the output gather at the east end next to the pixel stream.

The channels between the slices, and between the slice row and the top band, are at most 12 um wide. They are routing channels with a placement blockage, because rows that narrow get no taps. The buses along the top band (calibration write, line timing, configuration and pixels) run east-west on M4 and M6 under the thinned M7 and are registered at least every 200 um. The calibration macros block M1 to M4 over their footprint, so the buses pass them on M5 and M6 or beside them. A slice sends only the 80-bit packet word of each header beat north to its own decoder channel, so header wires stay within the slice's width.

Inside a slice the 36 macros stand in nine columns of four, one bank a column, with the short bank in the middle. The macro pins are all on one edge, so neighbouring columns face each other (R0 and MY) across a shared logic channel that holds both banks' ports and forwarding. Steering and the input registers fill a band along the south edge. The merge, compander, calibration and header logic fill a band along the north edge.

Derived sizes
~~~~~~~~~~~~~

Utilization is standard-cell area (taps and buffers included, fill and decap not) over the core less the macros in it, measured on the routed slice. The core stops two rows (0.54 um) short of the slice's north and south edges.

The first estimate (9,500 um2 of synthesized cells a slice, growing 1.3 times) gave a slice of about 190 x 178 um and a block of 798.72 x 244.08 um. The first full pass came out 40% smaller, and the outline is now derived from its measured figures:

* The slice synthesizes to 37,901 cells at ``LANES = 32`` and routes to 7,400 um2 of standard cells, taps and buffers included. Its 36 macros of 8.36 x 33.6 um take 10,112 um2. The cell counts in the locked limits (130,000 a slice, 60,000 at the top) are ceilings for sign-off's size check, twice the requirements' estimates, since synthesis settings alone move the count by half; the measured sizes above are the plan's.
* Nine macro columns with 18 um logic channels, wide enough for taps, make the slice 165.564 um wide (3,066 sites). Four macros stand 134.4 um tall, and the south and north bands take the rest of the height.
* At 52% the cells need 7,400 / 0.52 = 14,230 um2 beside the macros, so the core is about 24,340 um2, or 147.0 um of core height. Releases 1.0 to 1.2 took 548 rows, 147.96 um, of which 146.88 um are core.
* That slice is 165.564 x 147.96 um (24,497 um2, under the 24,700 um2 goal). Its routed layout held 7,504 um2 of cells, 52.8% of 14,206 um2, on the layouts of commit ``6933ccd`` (``runs/closure_outline.rst``).
* The slice row is 4 x 165.564 + 3 x 11.844 = 697.79 um wide, with the channels snapped to the 0.192 um grid that puts the slices' pins on the top's tracks. That needs 57 groups of 12.288 um. We take 61 groups (749.568 um), which leave about 25 um at each end for the line timing and the gather and give the 3.3:1 outline at the height below.
* From the south edge revision A stacks the input strip (the slice row starts at 4.992 um), the slice row, the channel above it and the top band, whose floor is at 164.928 um and which reaches the core's north edge 63.5 um higher. That makes 848 rows, 228.96 um, and an outline of 749.568 x 228.96 um (3.27:1, 171,620 um2, under the 175,000 um2 goal).
* The east and west pins stand in the part of the top band that both revisions share, from 166 to 208 um.

Release 2.0 adds the column mask and the spare cells to the slice, so we size it again from release 1.1's routed slice, which holds 7,521 um2 of cells in 14,206 um2 (52.9% at 548 rows, clean-clone run of commit ``0a04306``):

* The mask adds about 7 um2 and the 39 spare groups about 72 um2 (39 x 1.84 um2). That is about 7,600 um2, or 53.5% of the 548-row core, more than the one point over 52% that the floorplan check allows.
* The slice therefore grows by four rows at its north edge, to 552 rows (552 x 0.27 = 149.04 um). Its core is 147.96 um high, and the core less the macros is 165.564 x 147.96 - 10,112 = 14,385 um2, which puts 7,600 um2 at about 52.8%.
* The slice is 165.564 x 149.04 um, 24,676 um2, under the 24,700 um2 goal.
* The top keeps its outline, its band and its pins in both revisions. The band's floor stays at 164.928 um, and the slice row now ends at 4.992 + 149.04 = 154.032 um, so the channel above the slices narrows from 11.976 um to 10.896 um, under the 12 um bound. Revision B's band keeps its 45.1 um.

Measured figures of release 2.0 come from its sign-off run, which the README names.

Both revisions use the one slice layout, which is built and signed off once. It meets revision A's 52% and revision B's 64% bound at the same time.

Revision B
~~~~~~~~~~

Revision B keeps the width and every south, east and west pin and gives up at least 8% of the height from the top band alone. It keeps 780 rows, the floor of 0.92 x 848, so its outline is 749.568 x 210.6 um (92.0% of revision A's height, 157,859 um2). Its top band is 45.1 um high, which still holds the 42 um calibration macros against the north edge with their halos, and the buses pass them on M5 and M6. The north-edge scan and status pins move down with the edge, and the south, east and west pins stay exactly where they are.

The floorplan check holds the outline to these rules: revision A's ratio between 3.2 and 3.4, revision B as wide as revision A with at most 780 of its 848 rows, the slice at 52% within one point and under 64%, and every channel at most 12 um.

Clocking
--------

``clk_core`` enters at the west edge and ``clk_link`` at the east edge. Each slice is a hardened block with its own clock tree. The top feeds each slice's clock pin early by the slice's insertion delay, taken from the slice's timing views for each corner. Each slice port's delay in the slice constraints is the top's budget less the top's share, so the two levels add up, and flat timing of the whole hierarchy confirms the split. The macro clock pins are clocked early as given under Timing of the memory side. Clock gates, synchronizers and macros sit behind wrappers. Under ``scan_mode`` the internal resets come from the reset pins and every macro enable is held off, and each clock domain has its own chains (*Interface of heather-tdi*, section Scan).

Timing budget
~~~~~~~~~~~~~

This section gives release 2.1's budget at 740.7 ps; release 3.0's is under `Release 3.0: 1.5 GHz speed grade`_. At 740.7 ps, 5% OCV leaves 703.7 ps and 22 ps of setup uncertainty leaves 681.7 ps, so a register-to-register path has about 680 ps less the capture register's setup time. ``clk_link`` at 1.0 ns keeps 950 ps after OCV and 920 ps after its 30 ps uncertainty. Hold is checked at SS and FF with 8 ps of uncertainty. Cross-width buses have a fixed pipeline latency and no multicycle paths. At most 32% of the cells may be SLVT.

.. list-table:: Port budgets, functional mode
   :header-rows: 1

   * - port
     - outside
     - inside
     - path inside
   * - ``samp<k>_*``
     - 300 ps input
     - 380 ps
     - pin, top buffer, slice input register (E0)
   * - ``line_strobe``
     - 410 ps input
     - 270 ps
     - pin, buffer, first register of the line timing
   * - ``pix_valid``, ``pix_sol``, ``pix_data``
     - 450 ps output
     - 470 ps
     - ``clk_link`` pin, output register, buffer, pin

The slice's share of the sample budget is what is left of the 380 ps after the top's buffer and wire to the slice pin, and the slice constraints carry it as an input delay.

Layers and power
----------------

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - supply
   * - ``tdi_slice``
     - M1 to M6
     - pins on M6
   * - ``heather_tdi``
     - M1 to M7, a third of the M7 tracks reserved
     - M8 and M9 straps

The chip routes from the sensor interface to the detection pipeline over the block on M7. In every group of 192 M7 tracks counted from the west edge of the die, the first 64 are reserved. At the 64 nm M7 pitch a group is 12.288 um, which is why the die width is a multiple of it, and the integration notes place every copy of the block on the chip's 12.288 um group grid. The top's flow places routing obstructions over the reserved tracks, and its M7 power straps stay between them. The obstructions are taken out again before the abstract is written, so that the abstract leaves the tracks open, and a project check reads every block wire of the final layout against the tracks in both revisions.

Static IR drop is limited to 3% per rail, split as 0.75% inside the slices and 2.25% in the top's grid, because the drops of the two levels add. The requirements assume 1.5 mW for each 1R1W macro and 2.5 mW for each 256x64 macro. Sign-off takes a macro's power from its Liberty at the workload's activity (1.345 pJ an edge on each of its read and write clocks) and adds any ``power.macro_mw`` on top. We gate each macro clock per access, which gives about 1.9 mW a macro at 32 lanes, and set no ``power.macro_mw``. The macros alone then put about 2.8 W/mm2 on a slice (1.9 mW a macro over 165.6 x 148 um), so the top's M8 and M9 straps are dense and wide: two pairs of 2.0 um M9 straps in every 12.288 um group and two pairs of 1.6 um M8 straps every 5.4 um, at close to the 1 um spacing that wide metal needs on both layers. The chip feeds each rail from 16 um bump pads at a 50 um pitch, modelled as source points along the M9 straps under each pad: VDD pads at (25 + 50 i, 25 + 50 j) um and VSS pads at (50 + 50 i, 50 + 50 j) um from the die's south-west corner, and points 2 um apart on every M9 strap of the pad's rail that passes under it. The same points feed sign-off's drop analysis and our own. The measured workload gives 3.4 to 3.7 mW a register file, not 1.9 (sign-off power run of the slice, revision A), which the drop analyses carry.

The drop analyzer joins every rectangle of one instance pin to one node and puts the instance's current there. For a slice at the top that node ties all 102 M6 straps of a rail together at their middles, which is not how the slice draws its current. Our own analysis at the top therefore replaces each slice, in a copy of the top's layout, by one placeholder for each M5-M6 via of its supply straps, copies in the slice's M5 straps and those vias, and gives each placeholder the power of the slice's cells nearest that via, from the slice's sign-off power run. An equal split of the same power runs beside it. Both the analyzer that sign-off uses and the router's own analyzer run on these inputs, and every run must pass its level's share. The worst drops of the two levels are added and held to the 3%.

At 16 lanes the Liberty power falls to about 0.9 mW a macro, below the requirement's figure. Our own drop analysis therefore runs at both levels with at least 1.5 mW for each 1R1W macro and 2.5 mW for each 256x64 macro, and it must pass whatever sign-off's own drop shows. An early drop analysis on the floorplan's grid confirms the split before routing.

Spare cells
-----------

Release 1.2 carried the column mask as an ECO with new cells in every layer, because the layout had no spare cells. Release 2.0 is a base-layer spin of both levels and both revisions, and it places spare cells so that the next change (release 2.1) can be made in metal alone.

Groups
~~~~~~

Spares come in groups of a tie-low cell and twelve RVT cells, placed in two abutted rows about 3.6 um wide:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - use in a metal-only change
   * - ``SDFHx1``
     - 2
     - two registers (scan flops, used with SE low)
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``XOR2x1``, ``INVx2``
     - 2, 2, 1, 1, 1
     - any function of two inputs, clear gates of the form x AND NOT m among them
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a 2:1 multiplexer with the inverter, or an AND-OR of four inputs
   * - ``BUFx4``
     - 1
     - a hold buffer or a driver for a long new net
   * - ``TIELOx1``
     - 1
     - the low level for every input of the group

A group takes 1.84 um2 by the kit's cell sizes. It gives two registers and at most four outputs of the form x AND NOT m, which is the shape of the column mask: a register stage beside the beat and a clear gate on a data bit.

Counts and places
~~~~~~~~~~~~~~~~~

The slice gets 39 groups (507 cells, about 72 um2, about 1% of its cell area) and the top gets 12. Each group has a name, a clock and a region in the level's plan (``flow/tdi_slice/spare_plan.tsv``, ``flow/heather_tdi/spare_plan.tsv``).

.. list-table::
   :header-rows: 1

   * - level
     - region
     - groups
     - designed point
   * - slice
     - north band, pixel path
     - 8 (``nc0`` to ``nc7``)
     - a 4 x 2 grid at -15, -5, 5 and 15 um in x and -4 and 4 um in y around the centroid of the registers ``u_merge.linear*``, ``u_compander.select_*`` and ``u_compander.distance*``
   * - slice
     - north band, calibration and headers
     - 8 (``ns0`` to ``ns7``)
     - the registers ``u_merge.cal_word*``, ``u_merge.collect_gain*``, ``u_merge.collect_dark*``, ``u_line_control.cal_req_*``, ``u_line_control.hdr_*`` and ``u_knee_config.write_*`` in the north half, split from west to east into eight equal counts, a group at each part's centroid
   * - slice
     - south band
     - 8 (``s0`` to ``s7``)
     - the registers ``beat_*`` and ``u_steering.*`` split the same way, at each part's x and halfway between the core's south edge and the macros' halo
   * - slice
     - logic channels
     - 15 (``ch0a`` to ``ch4c``)
     - the middle of each gap of more than 10 um between macro columns, at a quarter, a half and three quarters of the columns' height
   * - top
     - decoder channels
     - 4 (``dec0`` to ``dec3``)
     - the centroid of each channel's decoder registers
   * - top
     - line timing
     - 2 (``lt0``, ``lt1``)
     - the quarter of the line timing's registers nearest ``line_strobe``, split from west to east into two
   * - top
     - gather
     - 1 (``gat0``)
     - the centroid of the quarter of the gather's registers nearest the first ``pix_*`` pin by name
   * - top
     - link FIFO, on ``clk_link``
     - 1 (``fifo0``)
     - the centroid of the link FIFO's registers clocked by ``clk_link``
   * - top
     - calibration RAM pin edges
     - 4 (``cal0`` to ``cal3``)
     - 4 um beyond the RAM's edge on the side of its pins, level with the mean of its signal pins

The counts follow from the changes that the spares must take:

* The column mask needed 9 registers and 32 clear gates beside the compander registers, which takes 8 groups. Twelve groups spread evenly over the 165 um north band would put only 2 or 3 near the compander, and the rest up to 100 um away, about 6.5 kohm and 35 fF a round trip or 100 to 150 ps a bit at SS, on paths that had room only because they were short. The eight clustered groups stand within about 20 um of the merge and compander registers and give 16 registers and 32 clear gates. The other eight of the north band serve the calibration response and header logic.
* The slice has five logic channels (9 x 8.36 um of macro and 5 x 18.06 um of channel across 165.564 um), which hold the sum ports and forwarding. A change in a channel without spares would reach 26 to 35 um across macro columns on M5 and M6 alone, so each channel gets three groups, fifteen in all.
* The south band gets eight over the steering and input registers. At the top each unit with logic of its own gets a group or two.

Designed points
~~~~~~~~~~~~~~~

The points are found by query on the placed design (``flow/tdi_slice/spares.tcl``, ``flow/heather_tdi/spares.tcl``), so they follow the logic if it moves. The scripts find the macros by their master, the macro columns and channels by their x extents, and the registers by their instance names, and they stop with an error where a region has no register, a group has no point, or the channel groups do not number three a channel. For each group, ``flow/scripts/spare_cells.tcl`` then takes the legal origin nearest the designed point where both rows of the group fit on rows clear of the macros' halos (2 um in the slice, 1 um at the top), the placement blockages and, in the slice, the 0.6 um edge bands that the slice's abstract copies. It searches on growing squares around the point, keeps clear of the taps and of the groups already placed, and keeps two rows more than the edge band. It writes each cell's designed origin to ``spare_points.tsv`` for the spare check. The cells are then held on those sites (FIRM), and legalization moves the other cells around them. In the first build with the groups left free, the legalizer moved two cells of the north groups into the core's last row, inside the edge band, so each spare now stands exactly at its designed point.

The groups are built in the step after global placement that stitches the scan chains. They come after the chains, so that no spare flop joins one, and before the clock tree.

Electrical rules
~~~~~~~~~~~~~~~~

* Every input of a group, the flops' D, SI and SE included, is tied to the group's own tie-low net (``spare_<group>_low``), and every output is left open.
* The flops' clock pins join the root net of the group's functional clock (``clk_core``, or ``clk_link`` for ``fifo0``) before the tree is built, so the tree builder balances them as sinks of an ungated register leaf, and a later ECO needs no clock change.
* A macro's gated clock, or any other gated branch, is never a spare's clock. The channel groups stand about 2 um from the register files' clock pins, and a register built on a gated clock would clock only on that macro's accesses and 40 to 80 ps early.
* Spares stay out of the scan chains.
* The gates and the tie nets are set don't-touch, so that repair and resizing leave them alone. The flops are not don't-touch, so the tree builder can connect them to its leaves.
* Every spare is named ``spare_<group>_<cell>`` (cells ``tie``, ``dff0``, ``dff1``, ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``aoi``, ``oai``, ``and``, ``xor``, ``inv``, ``buf``), so that scripts and sign-off's frozen lists can find them.

Spare check and spare map
~~~~~~~~~~~~~~~~~~~~~~~~~

The spare check (``make check-spares``) reads the final DEF of each level with the level's plan and designed points. It fails where a planned group or cell is missing or has another master, a cell stands more than 5 um from its designed point, a slice spare reaches into an edge band, an input is off its tie net or the tie net reaches anything else, or an output has a load. A flop's clock must reach its planned clock port through buffers and an even number of inverters only, and its leaf net must clock at least one functional register and reach no clock gate, macro or port. ``make check-spares-case`` runs the check on damaged copies of the slice's final DEF (a missing group, a spare flop moved onto a register file's gated clock, a loaded output), and each must fail.

Where the check passes it writes the spare map of the level (``spare_map.tsv``): every spare's name, cell, place, orientation, clock net and designed point with its distance. The map goes into the hand-off folder, and the next metal-only ECO starts from it. A trial maps the column mask onto the clustered groups of the routed slice and reports the wire lengths that it would need (``runs/spare_cells.rst``).

Release 2.1: clipped pixels
---------------------------

A saturated pixel must read 4095, the code that the defect-detection block takes for clipped (`Clipped pixels` in the interface note). Release 2.1 makes that change in metal alone on release 2.0's routed slice, with the clustered spares. The tops keep release 2.0's layout.

Logic
~~~~~

The short sum's saturation flag already stands in the merge's partial stage (``partial_short_flag``) beside the mask (``partial_mask``). The clip enters there, cleared by the mask and by ``scan_mode``, and travels in four plain registers beside the mask's own stages:

.. list-table::
   :header-rows: 1

   * - register
     - next state
   * - ``u_merge.weight_clip``
     - ``partial_short_flag & ~partial_mask & ~scan_mode``
   * - ``u_merge.blend_clip``
     - ``weight_clip``
   * - ``u_merge.linear_clip``
     - ``blend_clip``
   * - ``u_compander.select_clip``
     - ``linear_clip``

At the distance stage the clip sets every bit of ``distance_base`` behind the mask's clear, ``(select_mask ? 0 : select_base) | {12{select_clip}}``. A base of 4095 makes the last add reach the limit whatever the distance and slope, so ``select_linear`` and the pixel register are not touched. The mask has its priority from the clear at the entry alone, so a clipped and masked column gives 0. The RTL, bench and model changes are patches in ``eco/``, applied to a copy by ``make eco-src``, and release 2.0's sources stay as they are.

In release 2.0's netlist each ``distance_base`` D input is a NOR2 of the base bit's complement (QN of ``select_base``) and the true mask, which an inverter makes from ``select_mask``'s QN. The new value ``(b & ~m) | c`` comes from one spare cell a bit, taken from the same nets: an AOI22 (``A1 = ~b``, ``A2 = ~c``, ``B1 = m``, ``B2 = ~c``) or an OAI22 (``A1 = ~b``, ``A2 = m``, ``B1 = B2 = ~c``). The old NOR2 stays in place without a load. The spare flops have QN only, so an inverter between stages keeps each register's state equal to the RTL's, and ``~c`` is the last register's own QN. The entry is a NOR2 of ``~partial_short_flag`` (the register's QN) with a ``scan_mode`` net, and an AND2 with ``~partial_mask``. The clip net drives 24 gate inputs over about 40 um, so a spare BUFx4 next to the last register drives it.

.. list-table::
   :header-rows: 1

   * - function
     - spare cells
   * - four clip registers
     - 4 ``SDFHx1`` (SE and SI stay tied low)
   * - entry
     - 1 ``NOR2x1``, 1 ``AND2x2``
   * - inversions between registers
     - 2 ``INVx2``, 1 ``NAND2x1`` with both inputs joined
   * - clip net driver
     - 1 ``BUFx4``
   * - twelve base bits
     - 7 ``OAI22x1``, 5 ``AOI22x1``

That is 22 spares of groups ``nc0`` to ``nc7``. Six inverters and seven buffers of the cluster stay free.

Choices of the mapping
~~~~~~~~~~~~~~~~~~~~~~

The mapping script (``eco/clip_map.tcl``) finds every target by query and stops where the netlist does not have the structure above.

* The four registers come from two groups whose four flops share one clock leaf, so that no hop of the chain sees skew between leaves. Groups ``nc2``/``nc3`` and ``nc6``/``nc7`` qualify. In each pair one flop's tie reached its SI through the D pin's M2, so freeing D would cut SI off; ``nc6``/``nc7`` stands nearer the merge and compander registers and is taken.
* ``scan_mode`` reaches the entry from a net of the deepest level of its buffer tree. The port's hold arc in the slice's views is set by its shortest path to a register, and from the second level the new path was the shortest, which moved the arc by 9 ps.
* Each base bit takes the nearest free AOI22 or OAI22 to its ``distance_base`` register.

Metal only
~~~~~~~~~~

The stage (``make eco-slice``) starts from release 2.0's final DEF once the start check has passed, and it leaves every net that it does not touch byte for byte in the DEF text:

* A net that gains loads keeps its whole wire. Its branch starts from the old wire's M2 to M4 segment nearest the new pins, which is the branch's only pin in the routing session, trimmed by 0.1 um at each end so that the new via keeps clear of the old ones. Where the branch meets the old wire inside a segment, that segment is split there, because readers join a net's paths only at their end points.
* An old ``distance_base`` D net keeps only the NOR2's output pin, so its whole wire, which served that pin alone, is removed. It had no shape above M4.
* The ties of the seven groups that give up inputs are removed and routed again whole on V1 to M4. Cutting their chains at the freed inputs left pieces under the minimum area and inputs with no access, because the tie's M2 ran over them. No tie had a shape above M4.
* The router moves neighbours when it may, so the routing session (``eco/clip_route.tcl``) reads the patched DEF and makes every held net special, with its shapes as special wires, and routes only the branches, the new nets and the ties on M2 to M4.
* Every net from an input port to the first registers, from the last registers to an output port, and of the clock tree gets a keep-out two tracks wide beside its shapes on M2 to M4. The first routing put 1.2 fF of coupling on the net ahead of the ``pix_data[4]`` output buffer and moved its clock-to-output by 9 ps, and one track of keep-out still left 3 ps.
* The shapes above M4 on every touched net are listed first (``upper_shapes.tsv``), and none of them changes.

The stage then checks the spliced DEF for opens, dead ends, loops and design rule violations, and the flow's final step writes the database, netlist and GDS. Nothing enters the 0.6 um edge bands, so the slice's abstract equals release 2.0's.

Layers
~~~~~~

The ECO draws on M1 to M4: V1 vias whose lower enclosures land on the spare pins' M1, and wires on M2 to M4. V4, M5, V5 and M6 keep every wire, via and fill shape, and these four are the layers of sign-off's ``[frozen]`` table. M1 is not among them. Sign-off counts a via under every listed layer that it has a shape on, a V1 via has an M1 enclosure, and every pin of the spare gates is on M1 alone, so no change that connects a spare gate can keep M1.

What the ECO changes is stated by mask. ``make check-gds-xor-eco`` flattens release 2.0's and release 2.1's slice GDS, compares every layer and datatype by XOR and reports each one's changed area and polygon count. It fails where a base layer, V4 or any layer above it differs. The wiring comparison (``make check-wiring-eco``) counts each V1 via's lower enclosure as an M1 shape, as sign-off does, and fails on any other M1 shape added or removed.

Start check
~~~~~~~~~~~

The stage rebuilds its start rather than keeping it, so ``make eco-start-check`` first compares the rebuilt slice with release 2.0's hand-off, recorded in ``eco/release_2_0_handoff.txt`` from the clean-clone run of commit ``796a7f2``: the DEF, netlist and database by checksum, and the GDS layer by layer, because its time stamps differ from build to build. Any difference stops the ECO.

Equivalence
~~~~~~~~~~~

Sign-off's equiv compares the routed ECO slice with release 2.0's synthesized netlist into which ``eco/synth_patch.py`` patches the clip gate for gate as the layout has it. The patched RTL synthesized anew forms the compander's multipliers otherwise, and equiv left their registers undecided against it. ``make equiv-synth-eco`` proves the patched netlist equal to the patched RTL, and sign-off's rtl check and ``make equiv-eco`` compare the routed slice with the patched RTL directly.

Tops
~~~~

Both revisions' tops keep release 2.0's netlist, placement and wires. Their GDS is merged again with the ECO slice's, their views are written again on the ECO slice's views, and their abstracts and pin order files must equal release 2.0's.

Targets
~~~~~~~

Release 2.1 is signed off when the ECO slice and both revisions' ECO tops give SIGNOFF PASS, the slice's ``[frozen]`` table holds base layers, placement, clock tree, pins, pin order, outline, ports and the layers V4, M5, V5 and M6, only the masks M1 to M4 and V1 to V3 differ from release 2.0's, no net without a changed pin is rerouted, every old arc of the slice's views stays within 2 ps, every new path has at least +5 ps of hold at FF in the slice's own timing, and every project check passes on the ECO build of both revisions.

Release 3.0: 1.5 GHz speed grade
--------------------------------

Release 3.0 is a faster part in the same footprint. It has release 2.1's function, release 2.0's outlines, pins, pin order files, macros and spare plan, and ``clk_core`` at 666.6 ps (1.5 GHz) at SS 0.63 V 100 C. Every other target stands as written: hold at SS and FF with 8 ps of uncertainty, 22 ps of setup uncertainty, 5% OCV, ``clk_link`` at 1.0 ns, scan shift at 100 MHz, the port budgets in picoseconds, the layers and reserved M7 tracks, SLVT at most 32% of cells, 3% of static drop per rail and the slice at 52% within one point. It is a base-layer spin of both levels and both revisions, and its sign-off levels are ``tdi_slice_1500`` and ``heather_tdi_1500``.

The source is release 2.1's, with its patches merged into ``rtl/``, ``tb/`` and ``model/``. The clip keeps ``scan_mode`` in its entry term, because the interface holds the clip off under ``scan_mode`` and the bench checks it there. In the new base its four registers are scan flops on the chains. A line of 513 cycles takes 342.0 ns (2.92 MHz), and the link carries at most 0.75 G words/s against its 1.0 G.

Budgets
~~~~~~~

At 666.6 ps, 5% OCV leaves 633.3 ps and 22 ps of setup uncertainty leaves 611.3 ps for a register-to-register path, 74 ps less than at 740.7 ps. The top's port budgets keep their picoseconds outside, so the inside shrinks by the same amount:

.. list-table:: Port budgets of the top at 666.6 ps, functional mode
   :header-rows: 1

   * - port
     - outside
     - inside
   * - ``samp<k>_*``
     - 300 ps input
     - about 310 ps, to the slice's input register (E0)
   * - ``line_strobe``
     - 410 ps input
     - about 200 ps, to the first register of the line timing
   * - ``pix_valid``, ``pix_sol``, ``pix_data``
     - 450 ps output
     - 470 ps on ``clk_link``, unchanged
   * - ``status_*``
     - half the period, 333.3 ps output
     - the other half
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - 30% of the period, 200.0 ps
     - the rest

Flat timing of release 2.0's routed layouts at 666.6 ps was the starting point (``runs/speed_grade.rst``). It gave -61.0 ps in both revisions, inside the slices (the merge's ``long_low`` to ``linear`` and the gain and weight products, the compander's slope product and the port loop ``loop_match`` to ``sum_word``). The top's own paths needed 40.6 ps in A and 30.1 ps in B, most of it on the line strobe, and the boundary paths about 52 ps, on the samples and on ``cal_req_valid``. Each level is closed against its own constraints, and the boundary is split between them by the slice's port delays below.

Slice port delays
~~~~~~~~~~~~~~~~~

Each delay in the slice's constraints is the top's share of the path, measured by flat timing of release 2.0's layouts at 666.6 ps, with the slices' clock offset against the top's registers included. The share is the port delay at which the slice alone gives the flat slack through that pin. Where the top's share and what the slice meets did not add up, the slice takes what its own paths can meet and the top must find the rest. The sample inputs keep a minimum of 0 and the top keeps its hold padding on them, because each ps of hold delay at FF costs 2.1 to 2.3 ps of setup at SS on those paths and the slice has about 15 ps of setup there. The delays count from the mean clock arrival of the slice's registers. ``constraints/tdi_slice_func.sdc`` holds the figures, and ``signoff/tdi_slice_1500.toml`` the same budgets for sign-off.

Where the time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at the new period meets the estimate of the layout, and with its tie cells from the RVT library and one tie for the 64 write-mask pins of each register file, the slice grows by 31 um2 against release 2.0. SLVT stays on setup-critical cells only, and RVT on the clock tree, ties, spares, hold buffers, the flops that launch into the register files and the shift-only paths. The functional flow bounds ``scan_en`` by the 10 ns shift period, which it only serves; sign-off holds it at 0 in functional mode and times it in the shift mode. The register files' clock lead is stepped LVT before SLVT, so that it lands at about 45 ps at FF and leaves the read data registers' hold at SS without most of their buffers. No RTL changed for timing and no macro moved.

At the top, the four slice clock pins hang at one depth of the tree on drivers of one threshold, aligned by the mean of the slices' registers at SS and FF from the slices' views, and the estimate of clock wires follows the extraction rules, so that the offsets measured at placement hold on the routed tree. The line strobe's first register and the cells before it are SLVT, since its 410 ps budget leaves about 200 ps inside. Sign-off counts that budget from a register near the mean arrival and gives the two clock paths no credit for the buffers that they share, so 5% on both latencies (about 650 ps at SS and 400 ps at FF) leaves the path a window of only a few ps between setup at SS and hold at FF. The strobe register therefore takes its clock from a branch of its own, one to four RVT buffers hung on its tree path a few levels up. RVT slows by about 2.2 from FF to SS and the LVT tree by 1.6, so the register is clocked earlier at FF for about the same arrival at SS, which widens the window by 10 to 20 ps. The branch stays within 20 ps of the mean at both corners, well inside sign-off's 5% of the period.

Power
~~~~~

Macro power is energy per access times the access rate, so the whole drop grows with the clock. The 3% per rail is shared as 0.53% in the slices and 2.47% in the top, in proportion to release 2.0's measured 0.44% and 2.07%, and the locked limits hold those shares.

Targets
~~~~~~~

Release 3.0 is signed off when ``tdi_slice_1500`` and both variants of ``heather_tdi_1500`` give SIGNOFF PASS in functional and shift modes, flat timing of both revisions passes at 666.6 ps, both abstracts and pin order files equal release 2.0's, and every project check passes on both revisions.

Verification
------------

A Python reference model and this plan come before the RTL. The self-checking testbench drives the top with random and directed readout orders and checks every pixel word against the model computed in the bench. Its sustained run prints ``FIGURE line_cycles N`` and gives the activity for power. The directed cases come from the design review and from the model counterexamples in ``tests/cases/``. The project's own scripts cover what sign-off does not measure: the scan shift through every chain, a four-state reset simulation, flat timing of the hierarchy at SS and FF, utilization, channels, SLVT share, pin positions between revisions, the reserved M7 tracks and the spare cells.

Releases
--------

Release 1.1 is built by commit ``0a04306``. Release 1.2 carried the column mask as an ECO on release 1.1's routed slice, with the RTL, testbench and model changes as patches, 60 new cells in free sites and no released cell moved, and the tops kept release 1.1's layout in both revisions. Its own slice constraints gave ``cal_rsp_data[26]`` and ``[58]`` a minimum input delay of -20 ps, because the frozen top could take no hold buffer on their paths. Commit ``05c92a8`` builds it (``runs/eco_column_mask.rst``). Release 2.0 takes the mask into the source at commit ``3405645``, which moves the RTL freeze there. Its function is release 1.2's, and its ports, pins, outline of the top and targets are release 1.1's. Each earlier release is rebuilt by ``make signoff`` on a clean clone of its own commit.

Release 2.0 is signed off when the slice and both revisions' tops give SIGNOFF PASS with every locked limit, every project check passes in both revisions, the spare check passes at both levels, the slice's utilization with the spares is within one point of 52%, and both tops' pin order files equal release 1.2's with the drop-in check passing on the new abstracts. Commit ``796a7f2`` builds it. Release 2.1 is an ECO on release 2.0's layout, built and signed off by commit ``0218296`` (`Release 2.1: clipped pixels`_). Release 3.0 merges release 2.1's patches into the source, and ``make`` and ``make signoff`` build and sign it off (`Release 3.0: 1.5 GHz speed grade`_).
