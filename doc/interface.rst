Redshank-UTC interface
======================

Redshank-UTC builds the upstream bursts of a 50G-PON ONU. You feed it allocation records on the grant port, packets and configuration on the ingress port and the frame timing on the PHY port, and it sends each burst to the PHY at the lane that the OLT granted. This document gives what you see at the ports and in the registers, fully enough to verify the block from its ports alone. The plan (doc/plan.rst) gives the structure, the floorplan and the derived sizes.

Conventions
-----------

A lane is 16 bits of the line. A beat is three lanes (48 bits). A word is 32 bits (two lanes) unless a buffer word (256 bits) is meant. On the line the most significant bit of a lane, word or byte goes first. Line time counts lanes modulo 2^24.

Every input is registered at the port, and every output comes straight from a flip-flop. "Cycle" means a `clk_main` cycle unless `clk_ds` is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk_main``
     - in
     - 1
     -
     - main clock, 1.0368 GHz
   * - ``rst_main_n``
     - in
     - 1
     - asynchronous
     - main reset, active low
   * - ``clk_ds``
     - in
     - 1
     -
     - downstream clock, 777.6 MHz, asynchronous to ``clk_main``
   * - ``rst_ds_n``
     - in
     - 1
     - asynchronous
     - downstream reset, active low
   * - ``gnt_data``
     - in
     - 64
     - ``clk_ds``
     - allocation record
   * - ``gnt_valid``, ``gnt_ready``
     - in, out
     - 1, 1
     - ``clk_ds``
     - handshake, a record moves when both are high at a rising edge
   * - ``ing_tdata``, ``ing_tkeep``, ``ing_tlast``
     - in
     - 64, 8, 1
     - ``clk_main``
     - AXI4-Stream packet data
   * - ``ing_tdest``
     - in
     - 4
     - ``clk_main``
     - transmit queue 0 to 7, or 15 for configuration
   * - ``ing_tuser``
     - in
     - 16
     - ``clk_main``
     - XGEM Port-ID, read on the first beat of a packet
   * - ``ing_tvalid``, ``ing_tready``
     - in, out
     - 1, 1
     - ``clk_main``
     - handshake
   * - ``sts_tdata``, ``sts_tlast``
     - out
     - 32, 1
     - ``clk_main``
     - status records, ``sts_tlast`` on the last word of each
   * - ``sts_tvalid``, ``sts_tready``
     - out, in
     - 1, 1
     - ``clk_main``
     - handshake
   * - ``phy_data``
     - out
     - 48
     - ``clk_main``
     - one beat, lane 0 in bits 47:32, lane 1 in 31:16, lane 2 in 15:0
   * - ``phy_valid``
     - out
     - 1
     - ``clk_main``
     - beat strobe: high in every cycle in 50G-PON mode, in one cycle of five in XGS-PON mode
   * - ``phy_first``, ``phy_first_lane``
     - out
     - 1, 2
     - ``clk_main``
     - beat that holds the first lane of the burst's coded region, and that lane's position (0 to 2)
   * - ``phy_last``, ``phy_last_lane``
     - out
     - 1, 2
     - ``clk_main``
     - beat that holds the last lane of the coded region, and that lane's position
   * - ``phy_burst_en``
     - out
     - 1
     - ``clk_main``
     - laser enable, active high
   * - ``phy_frame_sync``
     - in
     - 1
     - ``clk_main``
     - start of an upstream frame
   * - ``phy_frame_num``
     - in
     - 4
     - ``clk_main``
     - number of that frame modulo 16, read with ``phy_frame_sync``
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, high through scan shift and capture, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - shift
     - scan chains 0 to 7 in ``clk_main``, chain 8 in ``clk_ds``

The PHY outputs ``phy_data``, ``phy_first``, ``phy_first_lane``, ``phy_last`` and ``phy_last_lane`` are read only in cycles with ``phy_valid`` high, and they hold their value until the next such cycle. Outside a burst, ``phy_data`` is zero and the markers are low.

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized in its own domain by two flip-flops. The logic of a domain is in reset from the second rising edge that samples its reset pin low until the second rising edge that samples it high. The burst enable alone follows ``rst_main_n`` at once.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
     - What it leaves
   * - ``rst_main_n``
     - 12 ``clk_main`` cycles and 12 ``clk_ds`` cycles, whichever is longer
     - the grant queue (through the handshake), the staging table, the packet buffer and descriptor ring contents, every configuration register, the frame time table, the line time, the status queue, the PHY output; ``phy_burst_en`` falls at once without a clock
     - nothing
   * - ``rst_ds_n``
     - 12 ``clk_ds`` cycles and 12 ``clk_main`` cycles, whichever is longer
     - the grant queue (through the handshake) and the record at the grant port
     - the staging table, the buffer, the ring, the configuration, the line time and every burst already released
   * - both
     - as the longer of the two
     - everything
     -

``scan_mode`` high also turns ``phy_burst_en`` off at once, without a clock.

While its logic is in reset, no port accepts a transfer: ``gnt_ready``, ``ing_tready`` and ``sts_tvalid`` are low from the next rising edge on (the third that samples the pin low), since they come from flip-flops. A transfer in the cycles before that is taken as if the reset had come later. The PHY outputs other than ``phy_burst_en`` clear at the same edge, and their values in the cycles between the fall of ``rst_main_n`` and that edge are not defined. The main reset reaches the grant port through the grant queue's reset handshake, so ``gnt_ready`` falls within 8 ``clk_ds`` cycles after ``rst_main_n`` falls, and a record that moves in those cycles is discarded. After a reset of either side, ``gnt_ready`` stays low until the handshake has finished in both domains. A record offered in the first ``clk_ds`` cycle after ``rst_ds_n`` ends is not taken until ``gnt_ready`` rises, and is then taken normally. A record that moved into the grant queue before the reset of either side began, but was not yet staged, is discarded without an error event. ``ing_tready`` rises in the second cycle after the main reset ends. A packet part-way into the ingress when the main reset reaches it is lost with every beat taken up to then, the three cycles from the fall of ``rst_main_n`` included, and posts no event. The ingress takes the next beat offered after the reset as the first beat of a new packet, so the source must start a packet there. A status record part-way out when the main reset reaches the port is cut: its other words are never sent, ``sts_tvalid`` falls with the reset, and the first word after the reset starts a new record, so the receiver drops the words of a record whose last word it has not seen when the main reset comes.

Line time and frames
--------------------

The line time counter is 0 in the first cycle after the main reset ends. It advances by 3 at the end of each beat: every cycle in 50G-PON mode, and every fifth cycle in XGS-PON mode. The cycles in which a beat begins are the beat cycles of the counter.

A cycle in which ``phy_frame_sync`` is high at the port is a beat cycle. In XGS-PON mode the five-cycle beat phase restarts there, so the next beat begins five cycles later; between syncs the phase runs free, and after a reset it starts at the first cycle out of reset. The line time of the beat that begins in the sync cycle is the frame's time, and it is stored against ``phy_frame_num``. The table holds 16 frame times, one for each frame number, and each entry is valid once its number has been seen since the last invalidation.

The main reset invalidates the table. An accepted mode change or LINE_TIME write also invalidates it when the command is decoded, and then waits for the next sync: in that sync cycle the new mode takes effect, or the line time of the beat that begins there becomes the written value, and that frame's entry is stored with the new time. Either write thereby changes the line time only at a frame boundary, where you can follow it from the port. Both writes are refused while the block holds an allocation (see Configuration), so no allocation is held at a mode change or a preset. Records that arrive before the sync that applies the write are discarded with error event 3.

The beat whose line time is T appears at the PHY port exactly ``PHY_LATENCY`` = 8 cycles after the beat cycle in which the counter reads T. In XGS-PON mode ``phy_valid`` is high in exactly those cycles, so the PHY sees the frame's first beat 8 cycles after the sync.

Allocation records
------------------

Each record on ``gnt_data`` has these fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:50
     - Alloc-ID
     - allocation identifier
   * - 49:46
     - Frame
     - upstream frame number modulo 16 to which StartTime refers
   * - 45:26
     - StartTime
     - lanes from the frame's time to the first lane of the burst
   * - 25:10
     - GrantSize
     - words from the first word of the burst header to the last word of the burst, FEC parity and gaps included
   * - 9
     - PLOAMu
     - the burst carries the PLOAM message
   * - 8
     - DBRu
     - the burst carries a buffer occupancy report
   * - 7:6
     - Profile
     - burst profile 0 to 3
   * - 5:0
     - reserved
     - ignored

When a record is staged, the block computes its start

  S = frame time[Frame] + StartTime + EqD (modulo 2^24)

with the equalization delay EqD of the configuration, and takes a copy of the mode, the profile's contents and EqD. A later configuration write never changes a staged record. A record whose Frame has no valid entry in the frame time table is discarded with error event 3.

Staged records are released in order of start, and records with equal starts in the order in which they arrived. A record is released in the first beat cycle in which (S - L - T) modulo 2^24, read as a signed number, is zero or negative, where T is the line time and L = 192 lanes is the preparation time (64 cycles in 50G-PON mode, 64 beats in XGS-PON mode). A record that is already zero or negative when staged is discarded with error event 4 (late record), and no record is released later than this beat. Starts must lie less than 2^23 lanes ahead of the line time.

At its release the allocation also takes the ONU-ID, the PLOAM message, the scrambler seed, the transmit queue whose Alloc-ID register matches (the lowest such queue, or none), and the queue's position (see Buffer occupancy). All these copies come from one moment. A register write whose command beat is taken in the cycle after the release cycle or earlier is in these copies, and a later one is not, where the ingress has taken no beat in the 32 cycles before that beat and no other burst is in progress.

A burst must begin in a later beat than the beat in which the previous burst ends. A released allocation that would begin in the same beat as, or an earlier beat than, the end of the previous burst is discarded with error event 7 (overlap), and the line stays idle for it.

The staging table holds ``LOOKAHEAD_DEPTH`` records (4). A record keeps its entry from staging until the beat cycle of its burst's first beat, or until it is discarded (a grant that is too small at its release), and the grant queue moves a record into the table only while an entry is free. Records are staged in the order in which they arrive. The shortest allocation that can follow another back to back, burst start to burst start, is 22 beats in either mode (ceil(L / (``LOOKAHEAD_DEPTH`` - 1)) cycles, rounded up to whole beats, with L = 64 cycles in 50G-PON mode and 320 cycles in XGS-PON mode). A shorter one can be late when its turn comes, and is then discarded with error event 4.

With an entry free for it and for each record ahead of it in the grant queue, a record is staged in time if its handshake at the grant port ends at least one ``clk_ds`` cycle and 6 cycles before its release beat cycle begins. It is late if the handshake ends less than one ``clk_ds`` cycle and 5 cycles before, and between the two the clock crossing decides. A record that waits in the grant queue for an entry is staged in time if its release beat cycle comes at least 6 cycles after the beat cycle of the first beat that frees the entry, or at least 7 cycles after the release cycle of a grant that is too small.

Burst structure
---------------

A burst begins at lane S. It holds, in order:

.. list-table::
   :header-rows: 1

   * - Part
     - Words
     - Content
   * - preamble
     - P, from the profile
     - the profile's 32-bit pattern, repeated
   * - delimiter
     - 2
     - the profile's 64-bit delimiter
   * - burst header
     - 2
     - ONU-ID (63:54), PLOAMu present (53), DBRu present (52), zero (51:13), HEC (12:0)
   * - PLOAM
     - 12, if PLOAMu
     - the 48-byte message, word 0 first
   * - DBRu
     - 1, if DBRu
     - buffer occupancy (31:8) and CRC-8 (7:0)
   * - XGEM frames
     - the rest
     - each a 2-word header and its payload words
   * - pad
     - 0 or 1
     - a zero word, where one word is left that no XGEM frame fits
   * - trailer
     - 1
     - BIP-32
   * - FEC
     - interleaved
     - RS parity (XGS-PON) or empty gaps (50G-PON)
   * - leftover
     - 0 to 84
     - zero words after the last code block, where too few remain for one

The coded region runs from the first lane of the burst header to the last lane of the grant, and is exactly 2 x GrantSize lanes long. ``phy_first`` and ``phy_first_lane`` mark its first lane, and ``phy_last`` and ``phy_last_lane`` its last. Lanes of the first and last beats outside the burst are zero.

Code blocks
~~~~~~~~~~~

The data words of the region (header to trailer) are cut into code blocks of B data words, each followed by Q FEC words. The last block may be shorter and still has its Q FEC words.

.. list-table::
   :header-rows: 1

   * - Mode
     - B (data words)
     - Q (FEC words)
     - FEC content
   * - XGS-PON
     - 54 (216 bytes)
     - 8 (32 bytes)
     - RS(248,216) parity
   * - 50G-PON
     - 456 (912 lanes, 304 beats)
     - 84 (168 lanes, 56 beats)
     - zero, replaced by the PHY's LDPC parity

With G = GrantSize, n = floor(G / (B + Q)) and r = G mod (B + Q), the data words are D = nB + max(0, r - Q). Where 1 <= r <= Q, the last r words of the region are leftover zero words outside any block. The counts run in lanes from the region's first lane, so a block can begin and end inside a beat.

The data part holds O = 3 + 12 x PLOAMu + DBRu words of overhead (header, PLOAM, DBRu, trailer) and X = D - O words for XGEM frames and pad. An allocation with X < 0 is discarded at its release with error event 5 (grant too small) and sends no burst and no report. It frees its staging entry then, and it is not the previous burst of the overlap rule (see Allocation records). A record that is late when staged gets error event 4, and an allocation that would overlap the burst before gets error event 7, even if it is also too small.

Header error control
~~~~~~~~~~~~~~~~~~~~

The burst header and every XGEM header carry a 13-bit HEC in bits 12:0 over bits 63:13. Bits 12:1 are the remainder of m(x) x^12 divided by g(x) = x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1, where m(x) has bit 63 as its highest coefficient. Bit 0 makes the number of ones in bits 63:0 even.

XGEM frames
~~~~~~~~~~~

An XGEM header has PLI, the payload length in bytes (63:50), key index 0 (49:48), the XGEM Port-ID (47:32), options 0 (31:14), LF, set on the last fragment of a packet (13), and the HEC (12:0). The payload follows in ceil(PLI / 4) words, byte 0 of the packet in bits 31:24 of the first word, and the last word is padded with zero bytes.

The fragmenter fills X words in this order, with R the remaining bytes of the head packet. In 50G-PON mode it also keeps a read debt d, in lanes, which is 0 at the start of each burst (see Packet rates for its reason):

1. While X >= 3 and the allocation's queue holds an eligible packet:

   a. In 50G-PON mode, if d >= 4, an idle frame of w = min(ceil(d / 2), X) words goes first, with PLI = 4 (w - 2), Port-ID 0xFFFF, LF = 1 and zero payload. X falls by w, d becomes 0, and step 1 starts again.
   b. If 2 + ceil(R / 4) <= X, the rest of the packet goes in one frame with LF = 1 and the packet leaves the queue. Otherwise a fragment of 4 (X - 2) bytes goes with LF = 0, the packet stays at the head with those bytes consumed, and X becomes 0.
   c. In 50G-PON mode the frame's f payload words start at word p = (C / 4) mod 8 of a buffer word, C being the bytes of the packet consumed before the frame, so the frame takes k = floor((p + f - 1) / 8) + 1 buffer reads. d becomes max(0, d + 27 + 3k - 2 (f + 2)).

2. While X >= 2: an idle frame with PLI = 4 min(X - 2, 4095), Port-ID 0xFFFF, LF = 1 and zero payload.
3. If X = 1: the pad word.

A packet is eligible for an allocation if its descriptor was written before the allocation's release (see Packet rates for when that is). An allocation with no matching queue carries idle frames only.

An allocation therefore carries at most 528 frames: no more data frames than the 256 descriptors that its queue's ring window can hold at release, at most one idle frame of step 1a ahead of each, and at most 16 idle frames of step 2, since X is below 2^16 and each takes up to 4,097 words. The burst report's 14-bit frame count never wraps.

DBRu and trailer
~~~~~~~~~~~~~~~~

The DBRu carries the queue's occupancy in words (see Buffer occupancy), saturated at 2^24 - 1, and a CRC-8 over bits 31:8 with polynomial x^8 + x^2 + x + 1, initial value 0, most significant bit first, no final inversion. An allocation with no matching queue reports 0.

The trailer is the XOR of every data word of the region before it, from the first header word to the last payload or pad word.

XGS-PON FEC and scrambler
~~~~~~~~~~~~~~~~~~~~~~~~~

RS(248,216) works on bytes over GF(2^8) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 and the generator polynomial of roots alpha^0 to alpha^31. The code is systematic, the first data byte is the highest coefficient, and the 32 parity bytes follow the data. A shortened block is coded as if led by zero bytes.

The scrambler XORs every bit of the coded region, parity and leftover words included, with the sequence of a 58-bit shift register s: each output bit is s[57] XOR s[38], and it is then shifted into s[0] as the other bits move up by one. s is loaded with the scrambler seed at the region's first bit. The preamble and delimiter are not scrambled.

In 50G-PON mode the block neither codes nor scrambles, and the FEC words are zero.

Burst enable
~~~~~~~~~~~~

With b0 the line time of the first beat of a burst and b1 that of its last, ``phy_burst_en`` is high on the beats from b0 - 3 x lead to b1 + 3 x lag, with the lead and lag of the profile in beats. It changes only with the PHY data, in the cycle in which such a beat appears at the port. Enables of neighbouring bursts that touch or overlap stay high through.

Ingress
-------

A packet is a run of beats ending with ``ing_tlast``. Byte k of a beat is ``ing_tdata[8k+7:8k]``, byte 0 is the packet's first, and ``ing_tkeep`` is 0xFF on every beat but the last, whose ``ing_tkeep`` is a run of one to eight ones from bit 0. ``ing_tdest`` and ``ing_tuser`` are read on the first beat.

Each transmit queue owns a window of the packet buffer (in 32-byte buffer words) and of the descriptor ring, and each window is a circular queue. A packet starts on a buffer word boundary and takes ceil(bytes / 32) words and one descriptor.

The ingress takes one beat a cycle while the write holding register is free. A packet is dropped, up to and including its ``ing_tlast`` beat, with the queue's write pointer rewound and an error event, when:

.. list-table::
   :header-rows: 1

   * - Case
     - Error event
   * - ``ing_tdest`` is 8 to 14
     - 1 (bad queue), information = ``ing_tdest``
   * - the queue's buffer or ring window is zero, or its ring window is full at the first beat
     - 2 (no room), information = queue
   * - the packet overflows the free part of its buffer window before ``ing_tlast``, or exceeds 16,383 bytes
     - 2 (no room), information = queue
   * - ``ing_tkeep`` is not as stated above
     - 6 (bad format), information = queue

A dropped packet never stops the ingress, and the next packet is taken normally. The descriptor is written only after the packet's last buffer word is in the buffer, so a burst never reads a word that is not yet written.

Packet rates
~~~~~~~~~~~~

A packet of one beat is taken at most every second cycle, because the ingress writes one descriptor every other cycle. A packet of n beats takes n cycles or more.

No packet is eligible for an allocation released in the cycle in which its last beat is taken or earlier. The ingress is quiet when it has taken no beat in the 32 cycles before and no burst is in progress, counting a burst from its release, in the same cycle included, to 16 cycles after its last beat leaves the PHY port. A packet of one beat offered to a quiet ingress is taken in the cycle in which it is offered, and its descriptor is written before the first release of a burst in a later cycle, even the next cycle: the packet is eligible for that allocation and every later one, and its words count in the written count that the allocation takes (see Buffer occupancy). A longer packet that begins at a quiet ingress is taken one beat a cycle from the cycle in which it is offered, as long as its beats are offered back to back and no burst is in progress. Outside those conditions the delay from the last beat to the descriptor write is left open; the reference model takes 2 to 24 cycles.

At its release an allocation takes the packets that are eligible, its X, its DBRu value and its copies of the registers. Each data frame is then decided in turn, when its packet's descriptor has been read, by the steps of XGEM frames, so the frames depend only on those values and never on timing. The read path fetches each data frame in time for the line. From one data frame to the next it needs at most 9 + k cycles, k being the frame's buffer reads: the descriptor read, the decision, the fetch and the reads themselves, and one cycle in which a descriptor write can take the ring's port first. In 50G-PON mode the line takes three lanes a cycle, so a frame of 2 (f + 2) lanes that is shorter than 27 + 3k lanes leaves the read path behind. The read debt of the fragmenter (see XGEM frames) counts that shortfall and sends it as idle XGEM fill ahead of the next data frame, so that every burst keeps the line and ends on its grant for any packet sizes from 1 to 16,383 bytes. In XGS-PON mode no fill is needed, because the line takes three lanes in five cycles, so the shortest frame (3 words, 6 lanes, one read) lasts ten cycles, as long as its loop.

A run of whole packets of one size carries data only from 57 bytes up. Shorter packets go with idle fill between them, in amounts that follow from the debt step and do not fall steadily with the size (29 to 32 bytes need 5 idle words a packet, 33 to 36 bytes need 6). Some sizes, on average, with the share taken of the words from the first frame to the last data frame:

.. list-table::
   :header-rows: 1

   * - Packet bytes
     - Frame words
     - Idle words per packet
     - Idle share
   * - 1 to 4
     - 3
     - 12
     - 80%
   * - 41 to 44
     - 13
     - 4
     - 23.5%
   * - 45 to 48
     - 14
     - 3
     - 17.6%
   * - 49 to 52
     - 15
     - 1.5
     - 9.1%
   * - 53 to 56
     - 16
     - 0.5
     - 3.0%
   * - 57 and more
     - 17 or more
     - 0
     - 0

The fill can also follow the first frame of a burst that resumes a fragmented packet, or any short frame in a mix of sizes, because the debt is counted frame by frame. Note that a packet that the burst never sends can still change it: where a debt idle frame leaves X at 1 or 2, the burst ends with the pad word or a 2-word idle frame, and where no further packet is eligible, step 2 sends one idle frame for the whole rest.

Buffer occupancy
~~~~~~~~~~~~~~~~

For each queue the block counts words written (ceil(bytes / 4) for each packet whose descriptor is written) and words sent (the payload words of each frame taken from the queue), both modulo 2^24. At release an allocation takes its queue's written count. Its DBRu reports that count less the words sent by all earlier allocations.

When a packet leaves the queue, its buffer words and descriptor are freed and a credit record is posted. The queue manager keeps its own count of each queue's free space from the credits and sends only what fits; the drop rules protect the block from a sender that does not.

Configuration
-------------

Packets to queue 15 are configuration packets. Each beat is one command.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - opcode: 0x01 read, 0x02 write
   * - 55:48
     - tag, returned in the reply
   * - 47:32
     - register address
   * - 31:0
     - write data

Each command gets one reply record, in command order. A command beat whose ``ing_tkeep`` is not 0xFF is dropped with error event 6 (information 15) and gets no reply. A command that cannot post its reply waits, and the ingress waits behind it: until every earlier command has posted its reply, it starts no packet other than a command and drops no command beat, so a packet behind a waiting command is not yet in any DBRu and its error event is not lost.

Registers
~~~~~~~~~

All registers are 32 bits. Unlisted bits read as zero and ignore writes. Every register returns to its reset value with the main reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - read
     - 0x52534855
     - block identifier
   * - 0x0004
     - MODE
     - read, write
     - 0
     - bit 0: 0 XGS-PON, 1 50G-PON; a change is applied at the next sync
   * - 0x0008
     - ONU_ID
     - read, write
     - 0
     - bits 9:0
   * - 0x000C
     - EQD
     - read, write
     - 0
     - equalization delay in lanes, bits 23:0
   * - 0x0010
     - LINE_TIME
     - read, write
     - 0
     - read: the line time when the command is decoded; write: preset of bits 23:0, applied at the next sync
   * - 0x0014
     - SEED_LOW
     - read, write
     - 0x00000001
     - scrambler seed bits 31:0
   * - 0x0018
     - SEED_HIGH
     - read, write
     - 0x03FFFFFF
     - scrambler seed bits 57:32 in bits 25:0
   * - 0x001C
     - STATUS_DROPS
     - read, and a write clears the bits written as 1
     - 0
     - status records dropped because the status queue was full (bits 15:0, saturating)
   * - 0x0020 + 4q
     - QUEUE_ALLOC_ID[q]
     - read, write
     - bit 15 set, Alloc-ID 1024 + q
     - bit 15: enable; bits 13:0: Alloc-ID served by queue q
   * - 0x0040 + 4q
     - BUFFER_WINDOW[q]
     - read, write
     - base 64q, size 64
     - bits 8:0: base buffer word; bits 25:16: size in buffer words (0 to 512)
   * - 0x0060 + 4q
     - RING_WINDOW[q]
     - read, write
     - base 32q, size 32
     - bits 7:0: base descriptor; bits 24:16: size in descriptors (0 to 256)
   * - 0x0080 + 32p
     - PREAMBLE[p]
     - read, write
     - 0xAAAAAAAA
     - 32-bit preamble pattern of profile p
   * - 0x0084 + 32p
     - PREAMBLE_WORDS[p]
     - read, write
     - 4
     - bits 7:0: preamble length in words, 1 to 255
   * - 0x0088 + 32p
     - DELIMITER_HIGH[p]
     - read, write
     - 0xB4C3_5A2F
     - delimiter bits 63:32
   * - 0x008C + 32p
     - DELIMITER_LOW[p]
     - read, write
     - 0x1D6E_9087
     - delimiter bits 31:0
   * - 0x0090 + 32p
     - LASER[p]
     - read, write
     - 0x22
     - bits 3:0: lead in beats; bits 7:4: lag in beats
   * - 0x0100 + 4i
     - PLOAM[i]
     - read, write
     - 0
     - word i (0 to 11) of the PLOAM message

Windows must not overlap. A window may run past the end of the buffer or the ring and continues at word 0 or descriptor 0. The bases and sizes are not checked against each other.

A read of an unlisted address replies with status 1 and value 0, and a write there changes nothing and replies the same. A write to ID changes nothing and replies with status 1. An unknown opcode replies with status 3 and the addressed register's value, or 0 at an unlisted address. MODE reads back the written value at once, while the line follows at the next sync. A window size above 512 buffer words or 256 descriptors replies with status 1 and changes nothing.

Writes are applied when the command is decoded, with these refusals (reply status 2, nothing changes):

.. list-table::
   :header-rows: 1

   * - Write
     - Refused while
   * - MODE with a changed bit 0, LINE_TIME
     - the block holds an allocation
   * - BUFFER_WINDOW[q], RING_WINDOW[q]
     - queue q holds a packet or is taking one in
   * - PREAMBLE_WORDS[p] of 0
     - always (status 1)

The block holds an allocation from the moment that its record moves at the grant port, through the grant queue, the staging table and its burst, until the cycle in which the PHY port shows the last beat of its burst enable lag (line time b1 + 3 x lag, see Burst enable), or until it is discarded. Count a command by the cycle in which the ingress takes its beat, with nothing waiting ahead of it. A write taken in that last cycle is accepted and one taken in the cycle before is refused, so a mode change never cuts into a burst or its laser lag. A write taken less than one ``clk_ds`` cycle and one cycle after a record moves can still be accepted because of the clock crossing, and the record is then discarded with error event 3. An accepted mode change or LINE_TIME write takes effect at the next sync (see Line time and frames).

Status records
--------------

Every record is one or more words, the last with ``sts_tlast``. Bits 31:28 of the first word give the kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Words
     - Content
   * - 1, reply
     - 2
     - word 0: status (27:24: 0 done, 1 bad address or value, 2 refused, 3 bad opcode), tag (23:16), address (15:0); word 1: the register's value after the command (for LINE_TIME, the line time at decode, as a read gives)
   * - 2, burst report
     - 5
     - word 0: Alloc-ID (27:14), XGEM frames sent, idle frames included (13:0); word 1: start S (23:0); word 2: line time of the burst's first buffer read (23:0), which comes in a later cycle than the release, or of its release where it reads nothing, at a fixed distance before the first beat (plan, section Frozen architecture figures); word 3: first-lane position of S in its beat (25:24), line time of the first beat (23:0); word 4: beats from the first to the last beat of the burst, both counted (15:0)
   * - 3, error event
     - 1
     - code (27:24), information (15:0)
   * - 4, credit
     - 1
     - queue (26:24), buffer words freed (15:0)

Error codes: 1 bad queue, 2 no room, 3 frame not known, 4 late record, 5 grant too small, 6 bad format, 7 overlap. The information field is the queue or ``ing_tdest`` for codes 1, 2 and 6, and the Alloc-ID for the others.

A burst report is posted for every burst sent. Burst reports follow the order of their bursts on the line, and replies the order of their commands. Error events follow the order of their events within each unit that raises them: codes 3, 4 and 7 (allocation records), code 5 (releases), codes 1, 2 and 6 (ingress). Any other order is free.

The status queue holds 16 words besides the word at the port. Replies and credits are never lost: a command waits for room for its reply, and credits are summed per queue until they can be posted, and a sum above 65,535 words is posted as a record of 65,535 words and the rest in later records. A burst report or an error event that finds no room is dropped and counted in STATUS_DROPS.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A buffer read and write in the same buffer half in one cycle
     - The read goes first, the write waits in the holding register, and the ingress stalls while the register is full. The read latency never changes.
   * - A configuration write during a burst
     - The burst keeps the copies that its allocation took at staging and release.
   * - A mode change or a LINE_TIME write while the block holds an allocation
     - Refused with reply status 2 (see Configuration).
   * - The status stream stalled while reports and replies are due
     - As in Status records. Bursts are sent regardless.
   * - ``rst_main_n`` alone, ``rst_ds_n`` alone
     - As in Resets.
   * - A packet larger than its window
     - Dropped with error event 2, and the next packet is taken.
   * - A record whose frame has not been seen since the last reset, mode change or preset
     - Discarded with error event 3.
   * - A late record
     - Discarded with error event 4.
   * - Starts across the line time wrap
     - Released and sent in order of start, since every compare is modulo 2^24.
   * - Two allocations whose bursts would share a beat
     - The later one is discarded with error event 7.
   * - Two queues with one Alloc-ID
     - The lower queue serves it.
