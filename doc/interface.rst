Narwhal-HST interface
=====================

Narwhal-HST builds the coarse and fine time-of-flight histograms of 16 zones from four converter lanes, and at frame end streams each zone's best coarse bins and its fine windows to the peak-extraction DSP. This document specifies everything that can be seen at the block's ports and registers. It is the reference for the testbench and the Python reference model, and where two requests can meet on one bin, word, zone or resource it gives the outcome or says that the order is free.

The parameter ``NCAND`` is the number of candidates kept per zone. It is 3 in this release. Figures below that depend on it are given as formulas.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - ``clk_core``
     - 1
     - in
     - 
     - core clock, 120 MHz (8.333 ns)
   * - ``clk_cfg``
     - 1
     - in
     - 
     - register clock, 60 MHz, ``clk_core`` divided by two at the chip top, rising edges aligned with ``clk_core``
   * - ``clk_tdc``
     - 1
     - in
     - 
     - converter reference, 100 MHz, asynchronous to both others
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_tdc_n``
     - 1
     - in
     - async
     - active-low resets, one per clock domain
   * - ``tdc_lane0`` .. ``tdc_lane3``
     - 18
     - in
     - ``clk_tdc``
     - {valid, zone[3:0], time[12:0]}
   * - ``tdc_shot``
     - 1
     - in
     - ``clk_tdc``
     - high for one cycle at the start of each shot
   * - ``seq_frame_start``, ``seq_frame_end``
     - 1
     - in
     - ``clk_core``
     - one-cycle frame pulses from the scan sequencer
   * - ``dsp_data``
     - 64
     - out
     - ``clk_core``
     - histogram stream data
   * - ``dsp_valid``, ``dsp_last``
     - 1
     - out
     - ``clk_core``
     - stream valid, last beat of a frame
   * - ``dsp_ready``
     - 1
     - in
     - ``clk_core``
     - stream ready
   * - ``cfg_aw*``, ``cfg_w*``, ``cfg_b*``, ``cfg_ar*``, ``cfg_r*``
     - 
     - 
     - ``clk_cfg``
     - AXI4-Lite slave, 12-bit byte address, 32-bit data, no PROT
   * - ``cfg_irq``
     - 1
     - out
     - ``clk_cfg``
     - interrupt, active high, level
   * - ``scan_en``, ``scan_mode``
     - 1
     - in
     - 
     - scan shift enable and test mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - 8
     - in, out
     - 
     - scan chains, ``scan_out`` low until scan insertion

The AXI4-Lite ports are ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr[11:0]``, ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata[31:0]``, ``cfg_wstrb[3:0]``, ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp[1:0]``, ``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr[11:0]``, ``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata[31:0]`` and ``cfg_rresp[1:0]``.

Timestamps
----------

A lane word is valid when bit 17 is set. Bits 16:13 give the zone and bits 12:0 the time in 250 ps steps from the start of the shot. The coarse bin is time[12:5] (8 ns, 256 bins) and the fine bin is time[4:0] (32 fine bins per coarse bin).

Each lane has a signed offset (register ``LANE_OFFSET``) that is added to the time. A timestamp that would be counted in a frame but has a corrected time outside 0 to 8191 is dropped and counted in ``DROP_RANGE``. The zone is never changed.

A timestamp is counted in a frame when it leaves its lane FIFO while the frame is open. Timestamps that leave while no frame is open are dropped and counted in ``DROP_IDLE``. So that a frame's content is exact, the lanes must carry no valid timestamp in the 200 ns before ``seq_frame_start`` and in the 500 ns before ``seq_frame_end``. Outside these guard windows every timestamp that is not dropped for range or a full FIFO is counted in exactly one frame.

Each lane FIFO holds 16 entries. A timestamp that finds its FIFO full is dropped and counted in that lane's ``DROP_FULL`` counter. Zone z is served by bank z mod 4, and each bank starts at most one update per ``clk_core`` cycle. With the four lanes of every ``clk_tdc`` cycle on four different banks the block accepts four timestamps per ``clk_tdc`` cycle indefinitely (400 M/s).

Shot markers
------------

``tdc_shot`` is sampled with the lanes. A marker is stored in each lane's FIFO, in the same entry as that lane's timestamp of the same cycle, or in an entry of its own when the lane is idle. A timestamp that arrives in the same cycle as the marker belongs to the new shot. When a lane's FIFO is full the marker is kept and written into the first free entry, ahead of any later timestamp. One marker can wait in this way, so a marker is lost only if the lane's FIFO stays full from one marker to the next (at least 64 ``clk_tdc`` cycles without a single read), which a bank conflict alone cannot cause.

The core reads the four lanes in step at each marker. A lane that has read its marker reads nothing more until all four lanes have read theirs. This keeps every bank's updates in shot order, so the fine windows of each shot are a fixed function of the timestamps of the shots before it. Markers are consumed in this way at all times. Only while a frame is open does a marker count as a shot (``SHOTS``) and retarget the fine windows.

Consecutive ``tdc_shot`` pulses must be at least 64 ``clk_tdc`` cycles apart. A real shot lasts 205 cycles.

Histograms
----------

Every counted timestamp adds one to the coarse bin of its zone. Coarse counts are 16 bits and saturate at 65535. Updates of one bin, or of the two bins of one SRAM word, in any order and at any spacing, all land, so a bin's count is exactly the number of its counted timestamps (up to saturation).

Saturation report
~~~~~~~~~~~~~~~~~

New in release 1.3. Each zone has a saturation flag. The flag is set when a counted timestamp finds its coarse bin already at 65535, that is, when a count is lost, in any bin of the zone. Masked bins are counted and can set the flag like any other. A fine bin never counts more than its coarse bin, so a lost fine count always comes with a lost coarse count. The flags are cleared at frame open and by a core reset, and they cannot be read directly.

When the last beat of a frame record is taken on a ``clk_core`` edge, the sixteen flags are copied into ``SATURATED`` (bit z for zone z) on the next ``clk_core`` edge. The first ``clk_cfg`` edge after the copy, one or two ``clk_core`` cycles later, sets ``IRQ_STATUS`` bit 0 (``FRAME_DONE``) and, if any bit of the new copy is set, bit 5 (``SATURATED``), and ``cfg_irq`` follows these bits as stated under Registers. Updates that leave the lane FIFOs while the frame is open land during the drain, before the stream starts, so the copy includes every count of the frame. ``SATURATED`` keeps its value until the next copy or core reset.

Candidates
~~~~~~~~~~

Each zone keeps a list of ``NCAND`` candidates. The list holds the zone's ``NCAND`` highest unmasked coarse bins with a non-zero count, ordered by count, highest first, with ties broken by the lower bin index. Because counts only grow by one, the list after any set of updates depends only on the counts, never on the order of arrival. Entries beyond the number of non-zero unmasked bins are empty.

A zone's crosstalk mask (register ``MASK``) excludes the bins from ``LOW`` to ``HIGH`` inclusive from the candidate list while it is enabled. Masked bins are still counted in the coarse histogram. A mask with ``LOW`` above ``HIGH`` masks nothing.

Fine windows
~~~~~~~~~~~~

Each zone has two fine-window slots. A slot that is in use has a base ``b`` from 0 to 254 and covers coarse bins ``b`` and ``b + 1``, 64 fine bins in all. A counted timestamp whose coarse bin lies in a slot's window also adds one to that fine bin (16 bits, saturating). Windows of one zone never overlap, so a timestamp updates at most one fine bin.

Slots are placed only when a marker is read while a frame is open, from the candidate list at that moment (after every timestamp of the finished shot has landed). The targets are:

#. First target: ``min(c0, 254)``, where ``c0`` is the bin of the best candidate. There is none if the list is empty.
#. Second target: ``min(ck, 254)`` for the best-ranked candidate ``k >= 1`` whose value differs from the first target by at least two. There is none if no candidate qualifies.

The targets are assigned to slots in this order:

#. The first target goes to slot 0 if slot 0 is in use and its base is within one of the target, else to slot 1 if that holds for slot 1.
#. The second target goes to a slot that has no target yet, slot 0 before slot 1, if that slot is in use and its base is within one of the target.
#. A target still unassigned goes to the lowest-numbered slot still free, the first target before the second.
#. A slot that receives no target is taken out of use.

A slot that keeps its base keeps its data. A slot that moves by one bin keeps the fine bins of the coarse bin that both windows share, and the 32 fine bins of the departing coarse bin read zero afterwards. A slot that moves further, comes into use or goes out of use reads zero in all 64 fine bins. At frame open both slots of every zone are out of use, so the first shot of a frame has no fine data.

Frame control
-------------

``seq_frame_start`` opens a frame and ``seq_frame_end`` closes it. A closed frame is drained, streamed on the ``dsp_`` port and cleared, and the block is then idle. The frame state is readable in ``STATUS``.

Each pulse passes two input registers. A pulse sampled on ``clk_core`` edge k is judged against the state just before edge k + 2, and the change it makes takes effect on edge k + 2. A read of ``STATUS`` accepted on edge k + 4 or later sees that change.

.. list-table::
   :header-rows: 1

   * - state
     - code
     - meaning
   * - clearing
     - 0
     - coarse histograms, candidates and fine windows are cleared after a core reset (at most 300 ``clk_core`` cycles)
   * - idle
     - 1
     - no frame open
   * - open
     - 2
     - timestamps counted
   * - draining
     - 3
     - updates in flight land (at most 40 cycles)
   * - readout
     - 4
     - stream and clear

.. list-table::
   :header-rows: 1

   * - pulse
     - state
     - outcome
   * - start
     - idle
     - the frame opens on edge k + 2
   * - start
     - clearing, draining or readout, no start held
     - the start is held, and the frame opens in the cycle after the block becomes idle
   * - start
     - open, or a start already held
     - ignored, ``SEQ_ERRORS`` counts one, interrupt ``SEQ_ERROR``
   * - end
     - open
     - the frame closes on edge k + 2
   * - end
     - any other, with a start held
     - the held start and this end are both cancelled, ``FRAMES_LOST`` counts one, interrupt ``FRAME_LOST``
   * - end
     - any other, no start held
     - ignored, ``SEQ_ERRORS`` counts one, interrupt ``SEQ_ERROR``

A cycle with both pulses is handled as the end followed by the start. At frame open the core copies the lane offsets and masks from the registers, resets ``SHOTS`` and adds one to the frame number. Register writes during a frame apply from the next frame.

Histogram stream
----------------

After a frame closes and drains, the block streams one frame record on ``dsp_data`` with ``dsp_valid``/``dsp_ready`` handshakes. A beat is taken in a cycle with both high. ``dsp_valid``, ``dsp_data`` and ``dsp_last`` stay unchanged while ``dsp_valid`` is high and ``dsp_ready`` low. ``dsp_last`` marks the final beat. It is low in every cycle in which ``dsp_valid`` is low, so it stays low between frames, while a core reset is asserted and after a stream is abandoned. Without back-pressure the last beat is taken at most 600 ``clk_core`` cycles after ``seq_frame_end``, and the coarse and fine histograms are clear by then. The stream has ``1 + 6*NCAND + 4 + 512`` beats (535 at ``NCAND`` = 3).

.. list-table::
   :header-rows: 1

   * - beats
     - content
   * - 1
     - header: [63:48] 0x4E48, [47:40] ``NCAND``, [39:32] 0, [31:16] frame number, [15:0] shots in the frame
   * - ``6*NCAND``
     - candidate records, packed
   * - 4
     - window-slot bases, packed
   * - 512
     - fine bins

The frame number is the count of frames opened since the last core reset, modulo 65536, so the first frame after a reset carries 1. The shot count saturates at 65535.

Candidate record ``k`` (``k`` from 0 to ``16*NCAND - 1``) is zone ``k / NCAND``, rank ``k mod NCAND`` (rank 0 is the best). It is 24 bits: [7:0] bin and [23:8] count, all zero for an empty entry. The records are concatenated, record ``k`` at bits ``24k`` to ``24k + 23``, and the string is cut into 64-bit beats from bit 0 upwards.

The base of slot ``s`` of zone ``z`` is byte ``2z + s`` of the 32-byte base string, byte 0 in bits 7:0 of the first base beat. A slot out of use reads 255.

Fine beat ``j`` (0 to 511) carries words ``2m`` (bits 31:0) and ``2m + 1`` (bits 63:32) of bank ``j[8:7]``, where ``m = j[6:0]``. Zone ``z`` lives in bank ``z[1:0]``. The fine bin ``f`` of coarse bin ``c`` in slot ``s`` of zone ``z`` is at word ``{z[3:2], s, c[0], f[4:1]}`` of that bank, in bits 15:0 when ``f[0]`` is 0 and in bits 31:16 otherwise. A word of a slot out of use, or of a departed half, reads zero.

Registers
---------

Registers are 32 bits at word-aligned byte addresses, and read data is taken on the ``clk_cfg`` edge that accepts the read address. Address bits 1:0 are ignored. Write strobes select bytes. Reads of unlisted addresses return zero and writes to them are ignored, both with OKAY. Counters are 32 bits, wrap, live in the ``clk_core`` domain, and are cleared by a core reset and by the ``CLEAR_COUNTERS`` command. Read-only and command registers ignore writes of other fields.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 
     - [31:16] 0x4E48, [15:8] ``NCAND``, [7:0] revision, 0x02 from release 1.3 on and 0x01 before (0x4E480302 at ``NCAND`` = 3)
   * - 0x004
     - ``STATUS``
     - RO
     - 
     - [2:0] frame state, [3] start held, [4] core in reset, [5] read-back busy. Bits 3:0 show the frame state and start held one ``clk_core`` cycle after they change
   * - 0x008
     - ``COMMAND``
     - WO
     - 
     - [0] ``CLEAR_COUNTERS``: writing 1 clears every counter once
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``FRAME_DONE``, [1] ``FRAME_LOST``, [2] ``SEQ_ERROR``, [3] ``OVERFLOW``, [4] ``READBACK_ERROR``, [5] ``SATURATED`` (new in release 1.3)
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x020 + 4n
     - ``LANE_OFFSET`` n (0 to 3)
     - RW
     - 0
     - [13:0] signed offset added to lane n's time
   * - 0x040 + 4z
     - ``MASK`` z (0 to 15)
     - RW
     - 0
     - [7:0] ``LOW``, [15:8] ``HIGH``, [16] enable
   * - 0x080
     - ``FRAMES``
     - RO
     - 0
     - frame records streamed to the end
   * - 0x084
     - ``FRAMES_LOST``
     - RO
     - 0
     - starts cancelled by an end
   * - 0x088
     - ``SEQ_ERRORS``
     - RO
     - 0
     - ignored pulses
   * - 0x08C
     - ``LANDED``
     - RO
     - 0
     - timestamps whose coarse update has landed
   * - 0x090
     - ``DROP_IDLE``
     - RO
     - 0
     - timestamps dropped with no frame open, or before a lane's first marker after a flush, whatever their corrected time
   * - 0x094
     - ``DROP_RANGE``
     - RO
     - 0
     - timestamps dropped for a corrected time outside 0 to 8191
   * - 0x098 + 4n
     - ``DROP_FULL`` n (0 to 3)
     - RO
     - 0
     - timestamps dropped at lane n's full FIFO
   * - 0x0A8
     - ``SHOTS``
     - RO
     - 0
     - markers read while the current or last frame was open, cleared at frame open, by a core reset and by ``CLEAR_COUNTERS``
   * - 0x0AC
     - ``SATURATED``
     - RO
     - 0
     - [15:0] bit z set if zone z lost a coarse count in the last frame streamed to its end (new in release 1.3)
   * - 0x100
     - ``READBACK_ADDR``
     - RW
     - 0
     - [7:0] bin, [11:8] zone. A write starts a coarse read-back whatever its strobes, and the strobes select only which address bytes change
   * - 0x104
     - ``READBACK_DATA``
     - RO
     - 0
     - [15:0] count, [16] busy, [17] error

``cfg_irq`` is registered. It is high in the ``clk_cfg`` cycle after one in which a bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. ``FRAME_DONE`` is set when a frame record has been streamed to its last beat, ``OVERFLOW`` when any lane FIFO drops a timestamp, ``READBACK_ERROR`` when a read-back ends in error, and ``SATURATED`` together with ``FRAME_DONE`` when the frame just streamed lost a coarse count in any zone.

``SATURATED`` lives in the ``clk_core`` domain like the counters. A core reset clears it, and a cfg reset and ``CLEAR_COUNTERS`` leave it unchanged.

Coarse read-back
~~~~~~~~~~~~~~~~

A write to ``READBACK_ADDR`` sets busy, and the core reads that coarse bin through the update port of its bank in a cycle in which the bank starts no update. The count then appears in ``READBACK_DATA`` and busy clears. During clearing and readout a read-back waits until the block is idle. A read-back sees the updates that landed before it, so it is exact only while the lanes are quiet. A write to ``READBACK_ADDR`` while busy is ignored. If the core is reset while a read-back is pending, or the address is written while the core is in reset, busy clears and error is set. Error clears at the next read-back.

Resets
------

Each reset is asserted asynchronously and released on the domain's own clock through a two-stage synchronizer. No port accepts a transfer while the logic behind it is in reset: AXI ready outputs are low during a cfg reset, ``dsp_valid`` is low during a core reset, and lane words are ignored during a tdc or core reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - outcome
   * - ``rst_tdc_n``
     - All four lane FIFOs are flushed on both sides and the marker barrier is cleared. After release each lane drops its timestamps (``DROP_IDLE``) until it reads its first marker, so every lane restarts at the same shot. Frame state, histograms, counters and registers are kept.
   * - ``rst_core_n``
     - The lane FIFOs are flushed on both sides through one synchronizer into ``clk_tdc``, so all lanes leave the flush on the same edge and restart at the same marker. Frame state returns to clearing and a held start is dropped, an open frame or a stream in progress is abandoned without ``dsp_last``, counters and the frame number return to zero, and the coarse histograms, candidates and fine windows are cleared. A start that arrives during the clear, in the first cycle after release or later, is held and the frame opens when the clear ends. Registers keep their values. A pending read-back ends in error. The saturation flags and ``SATURATED`` clear, so an abandoned stream neither copies the flags nor sets ``IRQ_STATUS`` bit 5 (release 1.3).
   * - ``rst_cfg_n``
     - ``IRQ_ENABLE``, ``LANE_OFFSET``, ``MASK``, ``READBACK_ADDR`` and ``READBACK_DATA`` (count, busy and error) return to their reset values, and ``IRQ_STATUS`` clears, bit 5 and its enable too. The counters, the saturation flags and ``SATURATED`` are kept. A copy whose held event is sampled by a ``clk_cfg`` edge after the cfg reset synchronizer has released sets its ``IRQ_STATUS`` bits, and an earlier one sets none, as for ``FRAME_DONE`` (release 1.3). A running frame continues with the offsets and masks copied at its start. A read-back still pending when the cfg reset is asserted is abandoned. The core never answers it, and a read-back written after the reset returns its own bin (release 1.4). A command is never repeated or lost by a reset of either domain: a ``CLEAR_COUNTERS`` written once clears the counters exactly once, unless the core is in reset when it is written.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - several timestamps of one bin, or of the two bins of one word, in consecutive or nearby cycles
     - all land; the count is exact
   * - several lanes to one bank in one cycle
     - all are queued; the order among lanes of one cycle is free, and a lane's own order is kept
   * - two bins with equal counts competing for the last candidate place
     - the lower bin index wins
   * - a candidate change that would move both slots to one base
     - slot 0 takes the first target; see the assignment rules
   * - candidates closer than two bins to the best
     - never placed as the second window; with none other, the second slot goes out of use
   * - a marker while one lane is stalled behind a full bank queue
     - the other lanes wait at their markers; no timestamp of the new shot lands before the last of the old shot in any bank
   * - a marker that meets a full FIFO
     - kept and written ahead of later timestamps
   * - a marker while no frame is open
     - consumed, with no retarget and no shot counted
   * - a read-back while the bank updates
     - served in a cycle in which the bank starts no update; it may or may not see updates still in flight
   * - a bin at 65534 updated in two consecutive cycles (release 1.3)
     - the first update lands 65535 and loses nothing; the second finds 65535 through forwarding and sets the zone's flag
   * - a lost count in either bin of one SRAM word (release 1.3)
     - only the half being updated is tested; a neighbour at 65535 sets nothing
   * - a read of ``SATURATED`` accepted on the ``clk_cfg`` edge at which the copy is made (release 1.3)
     - returns the value before the copy; a read accepted on any later edge returns the new value
   * - a write of 1 to ``IRQ_STATUS`` bit 5 on the edge at which the bit is set (release 1.3)
     - the bit is set, as for every ``IRQ_STATUS`` bit: a set wins over a clear in the same cycle
   * - ``seq_frame_end`` while an update is still in the pipeline (release 1.3)
     - the update lands during the drain, and a lost count sets its flag before the copy
   * - a frame lost because its start was cancelled (release 1.3)
     - the cancelled frame opens and streams nothing, so it changes neither the flags, ``SATURATED`` nor ``IRQ_STATUS`` bit 5. A record that is still draining or streaming when the start and end arrive is finished and makes its own copy at its ``FRAME_DONE``
   * - a core reset asserted after the last beat of a record is taken and before the ``clk_cfg`` edge that samples the held ``FRAME_DONE`` event (release 1.3)
     - the order is free: ``IRQ_STATUS`` bit 0, with bit 5 if the new copy has a bit set, is either set as for a finished record or not set at all, and ``SATURATED`` reads zero from the first ``clk_core`` edge after the reset is asserted
