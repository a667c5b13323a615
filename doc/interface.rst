Interface of heather-tdi
========================

heather-tdi takes four sample streams from the sensor interface, one for each 512-column slice, and returns one stream of companded pixels on the link clock. This note gives what is seen at the ports of ``heather_tdi`` and of its hardened slice ``tdi_slice``, the packet and register formats, the line and reset rules, and the outcome wherever two requests meet on one address or resource. Sizes are for ``LANES = 32`` unless a row says otherwise.

This note describes release 3.0, which has the function of release 2.1 and runs ``clk_core`` at 1.5 GHz. Earlier releases run it at 1.35 GHz (740.7 ps), so their link carries at most 0.675 G words/s. Releases 1.2 to 3.0 have the column mask (`Masked columns`_), and release 1.1 stores the mask bit without using it. Releases 2.1 and 3.0 give code 4095 for a pixel whose short sum is saturated (`Clipped pixels`_), where releases before 2.1 give the code of its linear value. No port or packet format differs between these releases.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - function
   * - ``clk_core``
     - Sample, sum, merge and calibration clock, 666.6 ps (1.5 GHz). 10 ns in scan shift.
   * - ``clk_link``
     - Pixel link clock, 1.0 ns, asynchronous to ``clk_core``. 10 ns in scan shift.
   * - ``rst_core_n``
     - Active-low reset of the ``clk_core`` domain. It may fall and rise at any time. Both edges are synchronized to ``clk_core`` before use, and every register behind it is reset synchronously.
   * - ``rst_link_n``
     - Active-low reset of the ``clk_link`` domain, synchronized to ``clk_link`` in the same way.

Both clocks must run while either reset is low. Either clock may stop while both resets are high. A stopped ``clk_link`` fills the FIFO (see `Pixel stream`_). Each reset must be held low for at least 24 cycles of ``clk_core`` and 24 cycles of ``clk_link``. At power-up both resets are held low together for that length. The length covers the two synchronizers of each domain, the slice reset pipeline and the round trip of the FIFO flush described below.

Ports of heather_tdi
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - side
     - clock
     - function
   * - ``samp<k>_valid``
     - in
     - south
     - clk_core
     - Beat present on slice k's bus (k = 0 to 3).
   * - ``samp<k>_hdr``
     - in
     - south
     - clk_core
     - The beat is a header beat. Its packet is in ``samp<k>_data[79:0]``.
   * - ``samp<k>_block``
     - in
     - south
     - clk_core
     - At 16 lanes, which half of the column's stages the beat carries (0: stages 0 to 15, 1: stages 16 to 31). Should be 0 at 32 lanes (see `Beat count and column check`_).
   * - ``samp<k>_column[8:0]``
     - in
     - south
     - clk_core
     - Column of a sample beat, 0 to 511 within the slice.
   * - ``samp<k>_data[10*LANES-1:0]``
     - in
     - south
     - clk_core
     - Lane j carries stage j (plus 16 for block 1 at 16 lanes) in bits ``[10j+9:10j]``.
   * - ``line_strobe``
     - in
     - west
     - clk_core
     - One-cycle pulse for each sensor line, from the timing generator.
   * - ``pix_valid``
     - out
     - east
     - clk_link
     - A pixel word is present.
   * - ``pix_sol``
     - out
     - east
     - clk_link
     - The word is the first of an output line.
   * - ``pix_data[95:0]``
     - out
     - east
     - clk_link
     - Eight 12-bit pixels, see `Pixel stream`_.
   * - ``status_line_error``
     - out
     - north
     - clk_core
     - Sticky: a header group arrived with no pending line start, or a second strobe came while one was pending.
   * - ``status_count_error``
     - out
     - north
     - clk_core
     - Sticky: a line's beat count or column-index sum was wrong in some slice.
   * - ``status_fifo_overflow``
     - out
     - north
     - clk_core
     - Sticky: pixel words were dropped because the link FIFO was full.
   * - ``scan_en``
     - in
     - north
     - both
     - Scan shift enable.
   * - ``scan_mode``
     - in
     - north
     - both
     - Scan mode, see `Scan`_.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - north
     - see `Scan`_
     - Scan chains. The RTL drives ``scan_out`` low; the chains are stitched in the layout.

Every port has a buffer at the top. The three status bits are registered outputs of the ``clk_core`` domain. They are low from at most 8 cycles after ``rst_core_n`` falls until set again after the release.

Ports of tdi_slice
------------------

The top connects each slice's south bus to its own ``samp<k>_*`` ports through input buffers only. The slice's first register (E0) is its input register. All other slice ports lie on its north edge and are driven by registers on both sides, except where a row says otherwise.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk_core``
     - in
     - Core clock.
   * - ``rst_core_n``
     - in
     - Synchronous active-low reset from the top's reset pipeline. Equal depth to all four slices.
   * - ``samp_valid``, ``samp_hdr``, ``samp_block``, ``samp_column[8:0]``, ``samp_data[10*LANES-1:0]``
     - in
     - The slice's sample bus, as at the top.
   * - ``line_start``
     - in
     - One-cycle pulse from the line timing for each accepted strobe, at the same cycle in all slices.
   * - ``line_index[4:0]``
     - in
     - Index t mod 32 of the line that ``line_start`` announces. Valid with ``line_start``.
   * - ``hdr_valid``, ``hdr_packet[79:0]``
     - out
     - The packet word of each header beat that the slice takes, to its decoder channel, in cycle n + 2 for a beat in port cycle n.
   * - ``cfg_valid``, ``cfg_opcode[3:0]``, ``cfg_payload[63:0]``
     - in
     - Knee and curve writes from the decoder channel: opcode and bits ``[63:0]`` of the packet, at most 7 cycles after its header beat. A write in cycle p counts for every line whose first header beat is in cycle p + 1 or later.
   * - ``cal_req_valid``, ``cal_req_address[7:0]``
     - out
     - Calibration read for each sample beat that the slice takes: column bits 8 to 1, in cycle n + 2 for a beat in port cycle n.
   * - ``cal_rsp_data[63:0]``
     - in
     - The calibration word, three cycles after the request: a request on the port in cycle c is answered in cycle c+3.
   * - ``pix_valid``, ``pix_sol``, ``pix_data[11:0]``
     - out
     - One pixel for each column of each output line, with the first pixel of a line marked.
   * - ``status_line_error``, ``status_count_error``
     - out
     - One-cycle event pulses, made sticky at the top.
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Four scan chains of the slice.

Sample beats and lines
----------------------

A beat is a cycle with ``samp<k>_valid`` high. It is a header beat if ``samp<k>_hdr`` is high and a sample beat otherwise. A header group is a run of header beats with no sample beat between them; idle cycles may lie anywhere. A line is one header group followed by its sample beats. At 32 lanes a line carries 512 sample beats, one for each column, in any order that the sequencer programs. At 16 lanes it carries 1,024, two for each column (block 0 and block 1) in any order.

The sensor interface drives all four slice buses in lockstep. ``samp<k>_valid``, ``samp<k>_hdr`` and ``samp<k>_block`` are equal on the four buses in every cycle. Columns, samples and packets may differ. A header beat uses only ``samp<k>_data[79:0]``, and a cycle with ``samp<k>_valid`` low uses nothing. Each slice still applies every rule below to its own bus.

Object line n collects stage s from sensor line t = n + s. In sensor line t, stage s of a column is added to the long sum of object line t - s (s = 0 to 27) or to the short sum of object line t - s (s = 28 to 31). Stage 0 and stage 28 replace the stored sum instead of adding to it. Object line t - 31 is complete after its stage 31, and its pixel for that column is produced in the same beat.

Sums
~~~~

A sum field is 16 bits: a saturation flag (bit 15) and a 15-bit sum. For each stage sample x (10 bits):

* first visit (stage 0 or 28): sum = x, flag = (x = 1023);
* otherwise: sum = min(sum + x, 32767), flag = flag or (x = 1023).

The outcome is that of applying the beats one at a time in arrival order, whatever the order of columns, including two beats on one column or on the two columns of one memory word in consecutive cycles. A column that appears twice in a line is added twice. A column that is missing leaves its sums as they were.

Line timing
~~~~~~~~~~~

The timing generator pulses ``line_strobe`` for each sensor line, at least 8 and at most 64 ``clk_core`` cycles ahead of the line's first header beat, counted as the header beat's cycle less the strobe's cycle. The strobe may therefore come while the previous line's last sample beats are still arriving.

* An accepted strobe makes a line start pending. The first header group that starts 8 or more cycles after the strobe takes it. A later beat of a group that started earlier never does. The group starts an accepted line, and the pending start clears.
* A strobe that comes while a line start is pending sets ``status_line_error`` and is ignored. A strobe in the same cycle as the header beat that takes the pending start is a new strobe.
* A header group with no pending line start sets ``status_line_error``. Its line is dropped: its sample beats are not added and produce no pixels, as if the line had not been sent. Its packets are still decoded.
* A header group that starts 1 to 7 cycles after a strobe is outside this contract, and its outcome is not specified.

Accepted lines are numbered a = 0, 1, 2 and so on from the last core reset. The index of line a is t = a mod 32. A line with a < 31 produces no pixels, since some of its object line's stages came before the reset. So the first 31 accepted lines after a core reset give no pixels, and line 31 gives object line 0.

Beat count and column check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the first header beat after an accepted line, each slice checks that line: the count of its sample beats must be 512 x 32 / LANES, and the sum of the columns of its sample beats with ``samp_block`` low must be 130,816. Otherwise ``status_count_error`` is set. A sample beat with ``samp_block`` high at 32 lanes is not added and gives no pixel. It is counted, and its column is left out of the sum, so the check fails unless another fault of the same line happens to balance it. Sample beats that arrive after a core reset and before the first header beat are dropped and not counted.

Pixels of a line that failed the check are produced as the sums give them. A missing column leaves stale sums in its slots, so its pixels in the next 31 lines are not specified.

Merge and compander
-------------------

The merge takes the long sum L (flag Lf, sum Ls) of object line t - 31, read back from memory, and its short sum S (flag Sf, sum Ss), completed by the beat's own stage 31, and the column's calibration half (gain G, U8.8, dark offset D, 10 bits, and mask bit m). Knees K1 and K2 are 15-bit, the reciprocal R is U1.16 (17 bits). All quantities are unsigned integers, and every division by a power of two truncates.

.. code-block:: text

   Ld  = max(Ls - 28*D, 0)
   Sd  = max(Ss - 4*D, 0)
   SG  = Sf ? 1048575 : min((Sd * G) >> 8, 1048575)
   if Lf or Ld >= K2:   lin = SG
   elif Ld <= K1:       lin = Ld
   else:
       w   = min((Ld - K1) * R, 65536)
       lin = min((Ld * (65536 - w) + SG * w) >> 16, 1048575)

The compander maps the 20-bit linear value to 12 bits over eight segments, each with a knee X (20 bits), a base B (12 bits) and a slope M (U2.14):

.. code-block:: text

   i     = largest i in 0..7 with i == 0 or lin >= X[i]
   d     = max(lin - X[i], 0)
   pixel = min(B[i] + ((d * M[i]) >> 14), 4095)
   if m:    pixel = 0
   elif Sf: pixel = 4095

The knees should be sorted with X[0] = 0. The rule above still defines the outcome when they are not. The requirement K1 < K2 <= 28,644 is the sequencer's, and the rule defines the outcome for any values. The last two lines are the column mask (`Masked columns`_) and the clip (`Clipped pixels`_), in that order of priority.

After a core reset each slice takes these defaults:

.. list-table::
   :header-rows: 1

   * - item
     - default
   * - K1, K2, R
     - 20000, 28000, 8
   * - X[0..7]
     - 0, 2048, 8192, 32768, 131072, 262144, 524288, 786432
   * - B[0..7]
     - 0, 1024, 1536, 2048, 2560, 3072, 3584, 3840
   * - M[0..7]
     - 8192, 1365, 341, 85, 64, 32, 16, 15

Header packets
--------------

The packet of a header beat is ``samp<k>_data[79:0]``, so it fits a 16-lane beat. Bits 79 to 76 are the opcode. Other opcodes and unused bits are ignored.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - fields
   * - 0
     - NOP
     - none
   * - 1
     - CAL
     - ``[75:68]`` column pair p (columns 2p and 2p+1), ``[63:0]`` calibration word
   * - 2
     - KNEE
     - ``[14:0]`` K1, ``[30:16]`` K2, ``[48:32]`` R
   * - 3
     - CURVE
     - ``[2:0]`` segment i, ``[27:8]`` X[i], ``[43:32]`` B[i], ``[63:48]`` M[i]
   * - 4
     - CONTROL
     - ``[3:0]`` status clear mask: bit 0 line, bit 1 count, bit 3 FIFO (bit 2 is not used). Taken from slice 0's stream only.

The calibration word holds two columns: column 2p in bits ``[31:0]`` and column 2p+1 in bits ``[63:32]``. Each half has these fields:

.. list-table::
   :header-rows: 1

   * - bits of the half
     - bits of the word (2p, 2p+1)
     - field
   * - ``[15:0]``
     - ``[15:0]``, ``[47:32]``
     - gain G
   * - ``[25:16]``
     - ``[25:16]``, ``[57:48]``
     - dark offset D
   * - ``[26]``
     - ``[26]``, ``[58]``
     - mask bit m, see `Masked columns`_
   * - ``[31:27]``
     - ``[31:27]``, ``[63:59]``
     - stored and not used

Every column that is not masked must be written with bit 26 low. Release 1.1 ignores the bit, so software written for it may leave it high, and such a column gives code 0 on later releases.

Knee and curve values
~~~~~~~~~~~~~~~~~~~~~

Each slice has its own knees and curve, written from its own stream. Every merge in accepted line a uses the values written by all packets that arrived at least 8 cycles before the first header beat of line a, and none after that beat. Within the contract every line is longer than that. A packet in line a's own header group therefore applies from line a + 1. Of two packets on one register, the later one wins. No pixel mixes two sets.

Calibration
~~~~~~~~~~~

Each slice's calibration is one 256x64 single-port RAM at the top. It is read once for each sample beat and never reset, so its contents survive a core reset. Writes wait in a queue of three packets. In terms of the slice's port cycles, with the queue empty after a core reset, each cycle m does the following, in this order:

.. code-block:: text

   if cycle m carries no sample beat and the queue is not empty:
       write the oldest queued word
   if cycle m - 2 carried a header beat with a CAL packet:
       append it to the queue

Every sample beat counts here, also one of a dropped line and, at 32 lanes, one with ``samp<k>_block`` high.
A sample beat in cycle m reads the word as written in cycles before m. Packets still queued at a core reset are lost. The pixel of a beat uses the calibration word that the beat read.

The queue never holds more than three packets, so no packet is dropped. A packet is appended two cycles after its header beat, and every header beat is itself a free write cycle, so only packets appended after the last free cycle before a run of sample beats have to wait. The packet model checks for every beat order that three places suffice and that two do not. Leftover packets are written in the next free cycles, in queue order.

Masked columns
~~~~~~~~~~~~~~

A column is masked while its mask bit is set, so that a dead or hot sensor column gives a fixed code. A sample beat that produces a pixel gives code 0 for a masked column, whatever its sums, dark offset, knees and curve. Only bit 26 of the half masks, and bits 31 to 27 have no effect. Everything else is as for an unmasked column:

* its samples are still added to its sums, with the same saturation flags;
* it counts in the beat count and the column check, and it sets the status bits in the same way;
* its pixel keeps its place in the pixel stream, with the same framing and the same latency of 16 cycles from the beat to the slice's ``pix_*`` ports.

At the slice's ports a masked pixel is ``pix_data`` = 0 with ``pix_valid`` high and ``pix_sol`` as for any other pixel, and in the pixel stream it is a 12-bit field of 0 in its slice's place. An unmasked column can also give code 0, so the code alone does not show the mask. A beat that gives no pixel (a line with a < 31, a dropped line, a block-0 beat at 16 lanes) gives none when its column is masked.

The pixel of a beat uses the mask of the calibration word that the beat read, exactly as it uses the gain and dark offset. A CAL packet therefore masks or unmasks a column under the rules of `Calibration`_, in mid-line as well as at a line boundary. At 16 lanes the mask is taken from the word read by the block-1 beat, which produces the pixel. At the slice's ports the mask of a beat in port cycle n is ``cal_rsp_data[26]`` for an even column or ``cal_rsp_data[58]`` for an odd one in cycle n + 5, the cycle that answers the beat's request. Because the sums are kept, a column that is unmasked again gives correct pixels from the first beat that reads the new word.

Clipped pixels
~~~~~~~~~~~~~~

A sample beat that produces a pixel gives code 4095 when the short sum of its object line is saturated (Sf = 1), that is when one of the stages 28 to 31 of that object line took a sample of 1023. The code does not depend on the long sum, dark offset, gain, knees or curve, so the defect-detection block can read 4095 as clipped. Without this rule a saturated short sum, with the long sum saturated or at K2 or above, gives the linear value 1,048,575, segment 7 of the default curve and code 3840 + (262,143 x 15 >> 14) = 4079. Below K2 the long sum or the blend sets the code, and a programmed curve can give any code.

A masked column gives code 0 also when its short sum is saturated, because the mask is checked first. Everything else is as for any other pixel: the sums and saturation flags, the status bits, the beat count and column check, the pixel stream's framing and the latency of 16 cycles from the beat to the slice's ``pix_*`` ports. At 16 lanes all four short stages arrive in the block-1 beat, which produces the pixel.

The default curve's highest code is 4079, so with it a code of 4095 always means a clipped pixel. A programmed curve whose codes reach 4095 gives that code to unclipped pixels as well.

Status clear
~~~~~~~~~~~~

A CONTROL packet in slice 0's stream clears the status bits that its mask names. Each cause changes the status output a fixed number of ``clk_core`` cycles after its cycle on the ports:

.. list-table::
   :header-rows: 1

   * - cause
     - counted from
     - cycles
   * - header group without a pending line start
     - its first beat
     - 5
   * - second strobe while a line start is pending
     - the strobe
     - 7
   * - line that failed its beat count or column check
     - the first header beat after the line
     - 5
   * - pixel word dropped at the FIFO
     - the beat of the word's later group (for the odd last word of a line, the beat of the next output line's first group)
     - 25
   * - CONTROL packet, clearing
     - its header beat
     - 7

Where a cause and a clear reach the status output in the same cycle by these figures, the bit stays set.

Pixel stream
------------

Each accepted line a >= 31 gives one output line: the pixels of object line t - 31, one for each sample beat that completes a column (every sample beat at 32 lanes, the block-1 beat at 16 lanes), in the order of those beats. The four slices' pixels of one beat form a group of 48 bits, slice k in bits ``[12k+11:12k]``. Two consecutive groups form one 96-bit word: the earlier in ``[47:0]`` and the later in ``[95:48]``. A line with an odd number of groups ends with a word whose bits ``[95:48]`` are zero, and that word is written just before the first word of the next output line that has pixels. A core reset before it is written, or a link reset or full FIFO that cut its line, drops it. A line that gives no pixel gives no word and starts no output line. Every output line starts a new word, which has ``pix_sol`` high.

The write side of the link FIFO runs on ``clk_core`` and holds 16 words. The link carries at most 0.75 G words/s against 1.0 G words/s, so the FIFO does not fill while ``clk_link`` runs. If it does fill, the write side drops words until the next output line starts (its first word reaches the FIFO). Every word dropped this way sets ``status_fifo_overflow``, also after a clear. The slice gives the pixel of a beat in port cycle n on its ``pix_*`` ports in cycle n + 16. A word leaves on ``pix_*`` at most 40 ``clk_core`` cycles plus 6 ``clk_link`` cycles after the beat of its later group. The link output registers change only on ``clk_link`` edges.

Resets
------

Release
~~~~~~~

Let cycle 0 be the first ``clk_core`` cycle in which ``rst_core_n`` is sampled high. Strobes and beats are taken from cycle 6 on, and ignored before. The link side leaves reset in the same way on ``clk_link``.

Core reset alone
~~~~~~~~~~~~~~~~

Let cycle 0 be the first ``clk_core`` cycle in which ``rst_core_n`` is sampled low. Strobes, beats and calibration writes may be taken up to cycle 3 and never after it.

* Sums, line state, knees and curve, status bits and the calibration queue are reset. Calibration contents are kept; their write enables are cleared synchronously, so a write in progress completes or does not start, and no other word is touched.
* The link side sees the core reset through a synchronizer, stops sending, and discards the words left in the FIFO one by one. ``pix_valid`` is low from at most 4 ``clk_link`` cycles after ``rst_core_n`` falls. A line cut by the reset is short.
* After release the write side writes nothing until the link side has reported that the FIFO is empty and the link side is running, and an output line starts. The link always resumes with a ``pix_sol`` word.

Link reset alone
~~~~~~~~~~~~~~~~

* The link output registers are low from at most 4 ``clk_link`` cycles after ``rst_link_n`` falls, and stay low while it is low.
* The read side discards the words in the FIFO. The write side, on seeing the link side's reset, drops its words until the link side has reported that it is running again with an empty FIFO, and an output line starts.
* Every output line whose first pixel's beat comes 24 ``clk_link`` cycles plus 24 ``clk_core`` cycles or more after ``rst_link_n`` rises is sent whole.
* The ``clk_core`` domain keeps summing, and its pixels of the lines in between are lost.

Both resets
~~~~~~~~~~~

The FIFO pointers are cleared only while both resets are low, each side in its own domain. A pointer never jumps otherwise: the read side discards by reading one word a cycle. So no reset of one domain alone can make the other side see a false word.

Scan
----

``scan_in[15:0]`` and ``scan_out[15:0]`` are the slices' chains, four each (slice k on bits ``[4k+3:4k]``). ``[18:16]`` are the top's ``clk_core`` chains and ``[19]`` its ``clk_link`` chain. Each chain shifts on the rising edge of its own clock. Under ``scan_mode``:

* the internal resets come straight from the reset pins, so that shifting never resets a chain flop;
* every macro's read and write enables are held off, so shifting cannot write a macro;
* clock gates of registers follow ``scan_en``;
* the clip is held off, so a pixel that leaves the slice once ``scan_mode`` has been high for 16 cycles takes no code 4095 from the clip rule (`Clipped pixels`_).

The clip's four registers in each slice are scan flops on the slice's chains. Under ``scan_mode`` the entry of the first one is held at 0, so a capture into it tests nothing of the entry term (the short sum's flag and the mask). Shift tests all four registers, and a capture tests the logic after the first one, up to the segment base of the distance stage.

To return to functional mode, lower ``scan_en``, then hold both resets low for at least 8 cycles of each clock with ``scan_mode`` still high, then lower ``scan_mode`` and keep both resets low for their minimum length. Calibration contents are kept.

Outside scan mode each ``scan_out`` bit shows the last flop of its chain, which need not be a reset flop, so its value is not specified there.
