.. ===========================================================================
.. plan.rst  Specification of the teak_ct corner-turn block
.. ===========================================================================

=====================
Teak-CT Specification
=====================

-----------
1. Overview
-----------

Teak-CT is the corner-turn engine of one chip in a 4x4 array of beamformer
chips. Every chip channelizes its own antennas into 16 slices, one for each
chip of the array, and Teak-CT delivers every antenna of the chip's own
sixteenth of the band to the local beamformer. A slice travels in two hops.
The row hop carries it to the row-mate that owns its destination column, and
the column hop carries it on to the destination chip. Every row and every
column of the array is fully linked, so a chip has three row links and three
column links instead of fifteen.

The block is one flat level, ``teak_ct``, in sky130hd with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. Its main figures are listed
below.

==========================  ====================================================
Parameter                   Value
==========================  ====================================================
Main clock                  clk_root, 75 MHz
Divided clocks              clk_half 37.5 MHz, clk_quarter 18.75 MHz
Scan clock                  scan_clk, 25 MHz
Ingress                     one 32-bit word per clk_root cycle (2.4 Gb/s)
Output                      one 128-bit word per clk_quarter cycle (2.4 Gb/s)
Links                       6, 16-bit flits with credits, one flit per cycle
Frame period                1,028 clk_root cycles (13.71 us)
Memories                    8 SRAMs of 512 x 32 bits, two frames each
Standard cells              30,000 placed (planned), 29,845 placed at RX_DEPTH 64
Core                        2,933.42 x 1,961.12 um (1.5:1), 46.09% starting utilization
==========================  ====================================================

The SRAM macro has a Liberty model at the typical corner only. Every figure
in this specification that rests on that model is marked (est.).

---------------------------
2. Function and data flow
---------------------------

2.1 Array and link numbering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Chip (r, c) learns its row r and column c from the CHIP_POS register. Links
are numbered alike on every chip. Row link k (k = 0 to 2) connects in both
directions to chip (r, (c + k + 1) mod 4), and column link k connects to chip
((r + k + 1) mod 4, c). The neighbour sees the same link under index 2 - k.

The banks are numbered from the links. Row bank 0 holds the local slice and
row bank k + 1 is written by row link k, so row bank j holds the words of
source column (c + j) mod 4. Column bank 0 is written by the chip's own path
and column bank k + 1 by column link k, so column bank j holds source row
(r + j) mod 4.

2.2 Units
~~~~~~~~~

The units are listed below in data-flow order, one module to a file, with a
first cell estimate at a receive buffer depth of 32.

=====================  ======================  =====================  =========  =====================================================
Unit                   Module                  Clock                  Cells      Function
=====================  ======================  =====================  =========  =====================================================
ingress                teak_ingress            clk_root               800        input register, skid buffer, packet parser
splitter               teak_splitter           clk_root               700        routes payload words by slice
link transmitter x6    teak_link_tx            clk_root               6 x 350    word queue, 32-to-16 serializer, frame drop
link receiver x6       teak_link_rx            clk_root               6 x 1,300  input register, RX_DEPTH flit buffer, credit return
bank writer x8         teak_bank_writer        clk_half               8 x 300    frame check, half ownership, SRAM port 0
SRAM wrapper x8        teak_sram_512x32        clk_half               0          holds the macro as ``u_sram``
scheduler              teak_scheduler          clk_half               1,500      diagonal row-bank reads, 4x4 crossbar
packer                 teak_packer             clk_half, clk_quarter  1,200      column-bank reads, header, bf outputs
credit and deadline    teak_credit_deadline    clk_root               1,200      credit counters, link timeout, deadlines
configuration          teak_config             clk_root               2,000      registers, counters, response queue
idle detect            teak_idle               clk_root               150        traffic monitor, root gate enables
clocks and resets      teak_clocks             all                    60         test mux, root gates, divide counter, reset staging
=====================  ======================  =====================  =========  =====================================================

The wrappers ``teak_clock_gate`` (sky130_fd_sc_hd__sdlclkp_4),
``teak_clock_mux`` (sky130_fd_sc_hd__mux2_2) and ``teak_sync`` (two
sky130_fd_sc_hd__dfxtp_1) hold every kit cell that the RTL instantiates.

2.3 Ingress and row hop
~~~~~~~~~~~~~~~~~~~~~~~

The ingress takes words from ``in_data`` into an input register on the free
clk_root branch, passes them through a skid buffer and parses the packets of
section 3.1. Data frames go to the splitter and configuration packets to the
configuration unit.

The splitter sends a header word to each of its four outputs and then each
payload word n to the destination column c' = s mod 4 of its slice
s = n mod 16. A word whose c' equals the chip's column c goes to row bank 0,
and any other word goes to row transmitter k = (c' - c - 1) mod 4. Each row
link therefore carries one payload word in four, spread evenly over the frame.

A transmitter queues eight words and sends each as two flits while it holds
credit. A receiver holds RX_DEPTH flits, pairs them into words and hands them
to its bank writer on clk_half.

2.4 Scheduler and column hop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the four row banks have closed frame G, the scheduler sends one column
frame to each of its four outputs. Output 0 is column bank 0 and output k + 1
is column transmitter k, so output o carries destination row (r + o) mod 4.
All four outputs take the header word together. Then four phases p = 0 to 3
of 64 clk_half cycles follow, and in phase p row bank j feeds output
(j + p) mod 4 from addresses {r', i} with r' = (r + (j + p) mod 4) mod 4 and
i = 0 to 63. Every row bank is read once in each clk_half cycle. Segment p of
output o therefore comes from row bank (o - p) mod 4, which holds source
column (c + o - p) mod 4.

All four outputs stall together when any column transmitter that is not down
lacks queue space, or when the writer of column bank 0 is not ready, and no
output runs ahead of the others. A down transmitter accepts and drops its
words. After the last word the scheduler releases the four row halves of
frame G and moves to G + 1.

2.5 Packer and output
~~~~~~~~~~~~~~~~~~~~~

When the four column banks have closed frame G, the packer sends one header
word and 256 data words on ``bf_data``, one word per clk_quarter cycle. Lane j
of data word t is word {t / 64, t mod 64} of column bank j, so output lane j
carries source row (r + j) mod 4. The lane order is fixed by wiring and
follows from the chip row in the header, and the packer does no rotation.

After the last word of a frame, a waiting read response takes the next slot
even when the next frame is ready, so at most one response goes between two
ready frames. Otherwise the next frame follows without a gap when it is
ready, and when it is not, the packer sends a waiting response or leaves
``bf_valid`` low for that cycle. Two responses go back to back only while at
least two are queued. After the last word of frame G the packer releases the
four column halves, moves to G + 1 and adds one to FRAME_COUNT.

-------------------------
3. Frame and link formats
-------------------------

3.1 Ingress packets
~~~~~~~~~~~~~~~~~~~

Every packet on the ingress is a whole number of quads, where a quad is four
32-bit words. The type is held in bits [31:28] of the first word, as listed
below.

=======  ===================  ==========  ==============================  ===================
Type     Packet               Words       Word 0                          Word 1
=======  ===================  ==========  ==============================  ===================
4'h1     data frame           4 + 1,024   {4'h1, 12'h000, frame[15:0]}    ignored
4'h2     configuration write  4           {4'h2, 20'h0, addr[7:0]}        write data [31:0]
4'h3     configuration read   4           {4'h3, 20'h0, addr[7:0]}        ignored
other    unknown              4           any                             ignored
=======  ===================  ==========  ==============================  ===================

Words 2 and 3 of every header quad are ignored, and the zero fields of word 0
are not checked. An unknown quad is dropped and counted in ERR_COUNT, and the
next quad is parsed as a new packet. Payload word n (0 to 1,023) of a data
frame equals 16i + s and holds four complex samples of 4 + 4 bits of slice s
(0 to 15) and sample group i (0 to 63). Slice s is destined for chip
(s / 4, s mod 4). The block never looks inside a payload word.

3.2 Row link frames
~~~~~~~~~~~~~~~~~~~

A row link frame is one header word followed by 256 payload words. The header
holds the frame number in bits [15:0] and zero in bits [31:16]. In a frame
sent to destination column c', payload word m = 4i + r' is the ingress word of
slice 4r' + c' and group i, so the row frame keeps the ingress order of its
256 words.

3.3 Column link frames
~~~~~~~~~~~~~~~~~~~~~~

A column link frame is one header word followed by four segments of 64
payload words. Word i of segment g is sample group i of the destination
chip's slice from the source chip in the segment's source column. The header
fields are listed below. The scheduler sends the same frame to column bank 0.

===========  ====================================================================
Bits         Content
===========  ====================================================================
[15:0]       frame number
[17:16]      source column of segment 0
[19:18]      source column of segment 1
[21:20]      source column of segment 2
[23:22]      source column of segment 3
[27:24]      row-hop late flags of the sender, bit sc for absolute source column sc
[31:28]      zero
===========  ====================================================================

3.4 Flits and credits
~~~~~~~~~~~~~~~~~~~~~

Each 32-bit link word travels as two 16-bit flits, bits [15:0] first, so a
link frame is 514 flits. A flit is one clk_root cycle with ``*_tx_valid``
high and the flit on ``*_tx_data``. There is no framing signal. A receiver
counts 2 header flits and 512 payload flits from the end of its reset, so a
truncated frame leaves it misaligned until the next reset.

A credit is a pulse of one clk_root cycle on ``*_rx_credit`` and returns
buffer space for one flit. A transmitter starts from reset with no credit and
sends only while it holds one. A receiver returns its RX_DEPTH initial
credits, one per clk_root cycle, starting 64 clk_root cycles after its reset
ends, and afterwards one credit for each flit that leaves its buffer. The
specification's limit on credit return is 12 clk_root cycles without
contention, from the flit's valid at the receiver's pins to its credit at the
credit pin, wake from idle included. Without contention means that the
receiver has returned all its initial credits and its bank writer is not
waiting for its reader.

The receiver returns a credit 5 clk_root cycles after its flit arrives at the
pins, as measured by the "workload" run over eight frames.

3.5 Output words
~~~~~~~~~~~~~~~~

Every output frame is one header word followed by 256 data words, sent on
consecutive clk_quarter cycles. The header fields are listed below.

===========  ========================================================
Bits         Frame header
===========  ========================================================
[127:124]    4'h1
[123:122]    chip row r
[121:120]    chip column c
[119:48]     zero
[47:32]      late flags, bit 4sr + sc for source chip (sr, sc)
[31:16]      zero
[15:0]       frame number
===========  ========================================================

Lane j of data word t (0 to 255) is bits [32j + 31:32j]. It holds sample
group t mod 64 of slice 4r + c from source chip ((r + j) mod 4, t / 64), or
zero where that word was not written (section 4.3). A data word carries no
type field, and it is known by its place after a header.

A read response is a single word between frames, with the fields listed
below.

===========  ========================================================
Bits         Read response
===========  ========================================================
[127:124]    4'h3
[123:40]     zero
[39:32]      register address
[31:0]       register data
===========  ========================================================

----------------------------
4. Banks and half ownership
----------------------------

4.1 Memories
~~~~~~~~~~~~

Each of the eight SRAMs holds two 256-word halves, selected by address bit 8,
and frame F uses half F[0]. The instances are ``u_row_bank0`` to
``u_row_bank3`` and ``u_col_bank0`` to ``u_col_bank3``. Port 0 only writes
and is driven by the bank writer. Port 1 only reads and is driven by the
scheduler for the row banks and by the packer for the column banks. Both
ports run on clk_half, and every macro input is driven straight from a
register because the macro pins face long wires. Row bank addresses within a
half are {r', i} and column bank addresses are {source column, i}.

The macro gives read data after the falling edge of clk_half, 6.67 ns after
the rising edge, and the data is captured at the next rising edge. The read
therefore has 20 ns, against the half cycle (13.33 ns) that the specification
grants it (est.).

4.2 Writer rules
~~~~~~~~~~~~~~~~

A half belongs to its writer until its frame is closed and then to its reader
until the reader releases it. Each writer keeps an expected frame number E
(16 bits, zero after reset) and, for each half, an owner and a count of the
payload words written (0 to 256). A column writer also keeps, for each half,
the four segment source columns and the row-hop late flags of the header. On
the header of frame F a writer acts as listed below.

==============  ================================================================================
Header frame    Action
==============  ================================================================================
F = E           The frame is written into half E[0]. While the reader still owns that half the
                writer stalls, which stops its credits and back-pressures the link. A column
                writer on a link drops the frame once its neighbour has waited LINK_TIMEOUT - 32
                cycles for credit (section 5.3).
F = E + 1       Frame E was never sent, so half E[0] is closed late and E becomes E + 1. The
                frame is then written as above.
any other F     The header and its 256 payload words are dropped, the payload words are counted
                in DROP_COUNT, and their credits are returned.
==============  ================================================================================

A half is closed, its owner becomes the reader and E becomes E + 1, when its
256th payload word is written (complete) or when the deadline unit closes it
early (late). Payload words that arrive for a half already closed late are
dropped and counted in DROP_COUNT, and their credits are returned. A reader
releases the four halves of its frame G when it has read them, and its next
frame becomes G + 1. The writer and the reader never own the same half, so no
address is written and read in the same cycle.

4.3 Zero fill
~~~~~~~~~~~~~

A word that was not written in its frame is read as zero. A word counts as
written when its write index is below the half's count. The write index of
row bank word {r', i} is 4i + r'. The write index of column bank word
{sc, i} is 64g + i, where g is the segment that held source column sc. A
column half that received no header has a count of zero and reads as zero
throughout.

4.4 Frame number after reset and between observations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After reset E is zero in every writer, and the next frame of the scheduler
and of the packer is zero. A write to FRAME_NEXT sets all ten to the written
value, but only while no frame is open anywhere in the block (STATUS bit 0
clear). A frame is open until the packer has sent its last word and the
scheduler has passed the frame's last word to the column links and column
bank 0. A neighbour's frame is open from the cycle in which its header
reaches a writer, and a frame that the frame check drops is open only until
its header has been checked. A frame of the chip's own ingress opens when its
header reaches the writer of row bank 0. A read response is no frame. The
host writes FRAME_NEXT before every observation whose frame numbers do not
continue those of the previous one, because otherwise every frame of the new
observation is dropped by the frame check.

---------------------------------
5. Deadlines and link timeout
---------------------------------

5.1 Deadlines
~~~~~~~~~~~~~

The deadline unit counts clk_root cycles for two groups. The row group is the
four row banks and is read by the scheduler. The column group is the four
column banks and is read by the packer. Each group times one frame at a time,
the oldest frame that is not yet closed in all four banks. That is the
reader's frame G until all four banks have closed it, and G + 1 from then on,
even while the reader is still reading G. A source is therefore timed from the
first close of its own frame, never from the reader's progress. For that
frame each group works as follows.

#. The group's counter starts in the cycle after the first bank of the group
   closes the frame, complete or late.
#. From then on, every bank of the group whose link is down and that has not
   closed the frame is closed late at once.
#. When the counter reaches ROW_DEADLINE (row group) or COL_DEADLINE (column
   group), every bank that has not closed the frame is closed late.
#. The reader starts frame G when all four banks have closed it. When all four
   have closed it the counter is free for the next frame, and it starts again
   at the first close of G + 1.

A counter started only by a complete close can wait indefinitely. When every
linked bank of a group is down and the one unlinked bank closes frame G late,
because its source skipped that frame, no bank ever closes G complete, and the
down banks are never closed. Any close therefore starts the counter.

A link is down when its transmitter has timed out or its LINK_DISABLE bit is
set, and the bank written by the receiver of the same link then counts as
down. In release 1.3 a column bank also counts as down while it is silent
(section 5.4), column bank 0 included. Otherwise row bank 0 and column bank 0,
which have no link, are never down. Every half closed late is counted in
LATE_COUNT.

5.2 Late flags
~~~~~~~~~~~~~~

At the row hop, the scheduler sets bit sc of the column header's late flags
when the row bank that holds source column sc closed frame G with fewer than
256 words. At the column hop, the packer flags source chip (sr, sc), with
sr = (r + j) mod 4, when any of the following holds.

* Bit sc of the late flags in column bank j's header is set.
* Column bank j closed with fewer than 64(g + 1) words, where g is the segment
  that held source column sc.
* Column bank j received no header for the frame, in which case all four
  sources of row sr are flagged.

Lateness found at the row hop thus reaches the output of the destination chip.

5.3 Link timeout and link disable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transmitter that has a flit to send and no credit for more than
LINK_TIMEOUT consecutive clk_root cycles marks its link down. It discards the
rest of the frame and everything after it, keeps its input ready so that the
splitter and the scheduler never wait on it, and sets its LINK_DOWN bit. The
link stays down until the next reset.

The credit input register and the flit output register each move that
boundary by one cycle at the pins. Counted from the last flit on
``*_tx_valid`` to the next pulse on ``*_tx_credit`` while a flit waits, the
link stays up when the pulse comes LINK_TIMEOUT - 1 cycles after the flit and
is marked down when it comes LINK_TIMEOUT cycles after it.

A column writer on a link (column banks 1 to 3) never lets its neighbour
wait that long. It counts the neighbour's wait for credit as the consecutive
clk_root cycles in which the writer holds its input and the link's receive
buffer has taken back, as flits, every credit that it granted, so that the
neighbour's transmitter has none. The count starts again whenever either
condition ends. At full link rate it therefore starts about RX_DEPTH cycles
after the writer begins to hold, when the neighbour has filled the buffer.
When the count reaches LINK_TIMEOUT - 32 while the writer waits with the
header of its expected frame E on a half that the packer still reads, the
writer drops that frame. The header and its 256 payload words are dropped,
the words counted in DROP_COUNT, and their credits returned, so the
neighbour's transmitter gets credit again before its own LINK_TIMEOUT. The
half is then closed late by the header of frame E + 1 or by the column
deadline, zero-filled and flagged (sections 4.3 and 5.2). A header for frame
E + 1 is never dropped in this way, because the writer would then stay two
frames behind its source. The 32 cycles cover the delays of the link. The
count starts a few cycles after the neighbour's wait, when the last flit has
come in, and the returned credits take a few cycles to reach the neighbour.
LINK_TIMEOUT must be the same on every chip of the array. Column bank 0,
written by the chip's own scheduler, has no such limit.

A transmitter whose LINK_DISABLE bit is set drops whole frames from the next
frame header on, and it resumes sending at the first frame header after the
bit is cleared. A frame in progress is never truncated. The deadline unit
treats a disabled link as down from the cycle after the write.

5.4 Silent column source
~~~~~~~~~~~~~~~~~~~~~~~~

A column neighbour can keep its link up and return every credit while it
sends no frame. Release 1.1, which ``make`` builds from the frozen RTL, never
marks such a link down, so its bank is closed late at COL_DEADLINE in every
frame until the host sets its LINK_DISABLE bit, and the output falls to
0.7022 words per clk_quarter cycle in the "silent_neighbour" run. Release
1.2 closes the layout of release 1.1 and keeps its RTL and function.
Release 1.3, the functional ECO on the released block, marks the link
silent instead. Release 1.4 keeps the RTL of release 1.2 under a new clock
tree, and release 1.5 repairs it (sections 2.5, 4.4, 5.3, 7.3 and 12.6).
Release 1.6 is release 1.3's change on release 1.5, and what this
specification says of release 1.3 holds for release 1.6. The rule applies to the four column banks, to banks 1 to 3
with the headers of their links and to bank 0 with the headers of the
chip's own scheduler. The scheduler sends nothing when no row bank of the
chip closes a frame, which happens when the chip's whole row has no
ingress, and bank 0 would otherwise hold the column group for COL_DEADLINE
in every frame, as a silent link does in releases 1.1 and 1.2. A row bank
closed at ROW_DEADLINE in every frame still leaves the scheduler its 526
cycles (section 12.5), so the row banks keep the rule of release 1.1 in
every release.

In release 1.3 the deadline unit keeps a silent count of 0 to 2 for each
column bank, which follows the rules below.

#. The count rises by one when the column deadline closes the bank, that
   is, when the counter reaches COL_DEADLINE while the bank is neither
   closed nor down (item 3 of section 5.1). A complete close, a close by the
   header of frame E + 1 and a close at once of a down bank leave the count
   unchanged.
#. The count is cleared by reset and whenever the bank's writer takes a frame
   header for frame E - 1, E or E + 1, counted modulo 2^16 (section 4.2).
   Frame E - 1 is the frame that the bank has just closed, so a header that
   arrives after its frame was closed still clears the count. A header for
   any other frame is dropped and leaves the count unchanged, so a source
   whose frames are all dropped is treated as silent. If a header and a close
   by the deadline fall in the same clk_half cycle, the order is free and the
   count ends as either order would leave it. From a count of 0 it ends at 0
   or 1. From a count of 1, a header for frame E - 1 that is taken first
   clears the count and the close leaves it at 1. Checked after the close,
   against the advanced expected frame (Teak-CT Ports and Registers,
   section 4), the same header is frame E - 2 and is dropped, so the count
   reaches 2 and the bank is silent.
#. At a count of 2 the bank is silent and its LINK_SILENT bit is set. The
   bank then counts as down in the column group, so from the next frame on it
   is closed late at once when the group's counter starts (item 2 of
   section 5.1).
#. The bank stays silent until its writer takes a header that clears the
   count by rule 2, which also clears the LINK_SILENT bit. That frame is
   written if it is the expected frame E or E + 1, and frame E - 1 is dropped
   (section 4.2). The next frame is timed by COL_DEADLINE again.

The value 2 is derived in section 12.5. A silent link is not down. Its
transmitter keeps sending while it holds credit, its receiver returns a
credit for every flit it takes, and its LINK_DOWN bit stays clear. Every
frame closed at once is zero-filled for the four sources of that row, which
are flagged late, and it is counted in LATE_COUNT, as for a down link
(sections 4.3 and 5.2).

Because the silent bank no longer holds the column group for COL_DEADLINE,
the packer starts each frame as soon as the live banks have closed it, and
the output returns to one word per clk_quarter cycle from the first frame
closed at once. The two frames closed at COL_DEADLINE before it are the only
ones that the silent source costs in output rate. They leave the ingress
backed up for the rest of the observation, because input and output then
run at the same rate, so the live column writers still stall on a half that
the packer holds in every frame, and their neighbours wait about 430 cycles
for credit (section 12.5).

The silent state and the down state are independent. A silent link that
times out is down until the next reset, as in section 5.3, and a disabled
link's bank is closed at once whether or not it is silent. Closes at once
leave the count unchanged, so a link that was silent when its LINK_DISABLE
bit was set is still silent when the bit is cleared, until a header clears
its count. The host needs no write to end the state.

----------------
6. Configuration
----------------

The block is configured by in-band packets on the local ingress
(section 3.1). A write carries an 8-bit word address and 32 bits of data. A
read is answered by one read response on ``bf_data`` (section 3.5), which
waits in an eight-entry queue for a slot between output frames. Packets take
effect in ingress order, so a read returns the value left by every earlier
write. The register groups are listed below. Their fields, and the outcome
wherever two requests meet on one register or resource, are given in Teak-CT
Ports and Registers, sections 3 and 4.

====================  ======================================================
Group                 Registers
====================  ======================================================
Identification        ID
Array position        CHIP_POS
Links                 LINK_DISABLE, LINK_DOWN, LINK_TIMEOUT, TX_CREDIT0 to 5,
                      and LINK_SILENT in releases 1.3 and 1.6
Deadlines             ROW_DEADLINE, COL_DEADLINE
Idle                  IDLE_COUNT
Frame numbering       FRAME_NEXT
Status and counters   STATUS, FRAME_COUNT, DROP_COUNT, LATE_COUNT, ERR_COUNT
====================  ======================================================

----------------------
7. Clocks and resets
----------------------

7.1 Clocks
~~~~~~~~~~

The clocks are listed below. Setup uncertainty is 3% of each period and hold
uncertainty is 50 ps.

=============  ======================================  ===========  ==================================================
Clock          Source                                  Period (ns)  Drives
=============  ======================================  ===========  ==================================================
clk_root       port ``clk_root``, west edge            13.333       ingress, splitter, links, credits, configuration
clk_half       root gate ``u_gate_half``               26.666       bank writers, SRAMs, scheduler
clk_quarter    root gate ``u_gate_quarter``            53.332       packer, bf output registers
bf_clk         root gate ``u_gate_bf`` to port         53.332       the beamformer
scan_clk       port ``scan_clk``, west edge            40.000       every register in shift mode
=============  ======================================  ===========  ==================================================

clk_half and clk_quarter are generated on the gate outputs with
``-edges {1 2 5}`` and ``-edges {1 2 9}``. Each is high for one clk_root high
phase, and its rising edges coincide with those of clk_root. bf_clk is
generated on the ``bf_clk`` port with the waveform of clk_quarter. Paths
between clk_root, clk_half and clk_quarter are timed at their nearest edges,
so every crossing is a single 13.333 ns path with its hold check at the
shared edge. No multicycle path is used.

7.2 Clock structure
~~~~~~~~~~~~~~~~~~~

The ``clk_root`` port feeds the test mux ``u_test_mux``, which selects
``scan_clk`` when ``test_mode`` is 1, and the mux feeds five root gates. The
dividers are these gates, and no divider flop sits in any clock path, so every
tree has the same cells from the pin. The gates are listed below.

=================  ===========================================================  ==============================================
Gate               Open                                                         Drives
=================  ===========================================================  ==============================================
u_gate_free        always                                                       the free branch listed below
u_gate_root        when not idle, in every cycle in which an input valid bit    gated clk_root logic, with the receive buffers,
                   is set, and always in reset                                  the ingress skid buffer and their write
                                                                                pointers
u_gate_half        every second cycle when not idle, and every cycle in reset   clk_half
u_gate_quarter     every fourth cycle when not idle, and every cycle in reset   clk_quarter
u_gate_bf          every fourth cycle in phase with clk_quarter, never stopped  bf_clk port
                   by idle, and closed in reset
=================  ===========================================================  ==============================================

The gate enables come from ordinary clk_root registers on the free branch, and
the gating checks are timed with propagated clocks. ``half_tick`` and
``quarter_tick`` are the registered enables of the divided gates. Each is high
in the clk_root cycle that ends with a rising edge of its clock, and clk_root
logic uses them to hand words to clk_half and clk_quarter logic. The test
enable of every clock gate is ``scan_en``.

The enable of ``u_gate_root`` is ``root_enable`` ORed with ``wake``, the OR of
the seven input valid bits (``input_valid`` and the six ``flit_valid``).
``root_enable`` is registered from the same terms as the divided enables
(not idle, or in reset) and from ``wake`` as well, so the branch also stays
open at the edge after a wake. ``wake`` has no register of its own. It runs
from the link units to the root cluster within one cycle and is timed as a
gating check like the registered enables.

The free branch holds only the registers that must sample a port or keep the
clocks in every cycle. They are listed below.

=================  ==============================================  ===================================
Unit               Registers                                       Reason
=================  ==============================================  ===================================
ingress            ``input_valid``, ``in_ready``                   a word can arrive in any cycle
each receiver      ``flit_valid``                                  a flit can arrive in any cycle
credit unit        ``credit_in``, one per link                     a credit is a one-cycle pulse
idle detector      ``quiet_last``, ``idle_stop``                   it releases the stop
clocks             reset synchronizer and staging,                 bf_clk runs while idle
                   divide counter, gate enables
=================  ==============================================  ===================================

The other registers of the free branch sit behind leaf gates, which are listed
below.

================  ===================================================  ===========================================
Leaf gate         Registers                                            Open
================  ===================================================  ===========================================
u_gate_input      ``input_data``                                       ``in_valid`` with ``in_ready``
u_gate_flit       ``flit_data`` of each receiver                       ``rx_valid``
u_gate_credit     credit counter of each transmitter                   in reset, on a credit pulse or a sent flit
u_gate_return     credit count, credited pointer and ``rx_credit`` of  in reset, while the credit count is short
                  each receiver                                        of its end value, while a credit is owed
                                                                       and while ``rx_credit`` is high
u_gate_count      idle count                                           on a reload and while the count is above 1
================  ===================================================  ===========================================

The data gates open on the port's valid, so each word or flit is captured at
the same edge as its valid bit. The credit count of a receiver runs through
the 64-cycle wait after reset and then through the initial credits, so the
return gate must stay open until the count reaches its end value. Once the
receiver has settled it opens only for a returned credit.

7.3 Reset
~~~~~~~~~

``rst_n`` is active low and asynchronous at the pin. It passes through the
two-stage synchronizer ``u_reset_sync`` on the free branch and is staged into
the synchronous, active-high domain resets ``rst_root``, ``rst_half`` and
``rst_quarter``. All domains share this one reset, and no domain can be reset
alone. The enable of every gate in front of a register with a reset
includes its domain's reset, so gated registers are reset too.

The sequence is listed below. Cycles are rising edges of clk_root, counted
from the edge at which the synchronizer output first holds the low level (A)
or the high level (R). A is the second or third edge after ``rst_n`` falls,
and R the second or third edge after it rises, depending on whether the
first stage samples the transition cleanly. Every input is taken from the
cycle after reset ends, and a flit or credit pulse in that cycle is counted.

================  =========================================================================
Edge              Event
================  =========================================================================
A                 synchronized reset asserted
A + 1             domain resets asserted, divide counter held at phase 0, root, half and
                  quarter gates opened for every cycle, bf gate closed
A + 2 onward      every domain clocked at the clk_root rate and held in reset
R                 synchronized reset released, divide counter runs from phase 0
R + 8             domain resets released, so reset ends
R + 9             first edge out of reset, a rising edge of every clock and of ``bf_clk``,
                  and ``in_ready`` rises after it
R + 72            receivers start returning their RX_DEPTH initial credits
================  =========================================================================

The domain resets are held for two clk_quarter periods after the divided
clocks restart, so every domain sees reset at its own rate before its first
working edge. No clock stops before its domain is reset, because the divided
gates stay open through the reset. ``in_ready``, every ``*_rx_credit``, every
``*_tx_valid`` and ``bf_valid`` are low, and ``bf_clk`` is held low, from
edge A + 2 until reset ends. Edge A + 2 is no later than the fifth clk_root
edge after ``rst_n`` falls. The last ``bf_clk`` pulse before reset and the
first after it are at least 53.332 ns apart, so the beamformer never sees a
faster clock.

The minimum reset length is 3 clk_root cycles (40 ns) of ``rst_n`` low, with
clk_root running. A pulse of three periods contains at least two rising edges
that lie clear of both of its transitions, so the synchronizer holds the low
level for at least two cycles even when one edge lands on a transition. One
cycle is all that the staging needs, because from there the sequence runs to
its end by itself and every domain clocks at the clk_root rate while it is
held in reset. The credit handshake is cleared at both ends of every link
only because the whole array is reset together (Teak-CT Integration Notes,
section 2).

---------------------
8. Modes and corners
---------------------

The two modes are listed below. Each has its own constraint file, arranged by
clock and interface.

=========  ===================  ==================================================================
Mode       Case analysis        Clocks
=========  ===================  ==================================================================
func       test_mode = 0        clk_root, clk_half, clk_quarter, bf_clk
shift      test_mode = 1,       scan_clk clocks every register through the open gates, with the
           scan_en = 1          dividers bypassed
=========  ===================  ==================================================================

The corners are listed below. On-chip variation is 5% on cells and nets and
10% on the SRAMs.

==================  ======================================
Corner              Used for
==================  ======================================
ss_100C_1v60        setup and hold
ff_n40C_1v95        hold
tt_025C_1v80        hold, power, IR drop and clock slew
==================  ======================================

Port delays count from the mean clock arrival at the port registers, except
those of the bf outputs, which count from the ``bf_clk`` pin. ``rst_n`` is
bounded by a maximum delay with its hold check cut, because it is
synchronized on arrival.

The flow repairs setup and hold after the clock tree with the ss and ff
corners loaded together in func mode. With both loaded, a divided clock takes
the slow corner's latency down to its divider at ff as well, and neither tt
nor the scan_clk tree is seen. After global routing, hold is therefore
repaired again on the routed guides, once for each corner and mode that
sign-off times for hold at tt and ff (tt func, ff func, tt shift and
ff shift), with one corner loaded at a time. The margin is 0.03 ns,
which covers the rise from the guide estimate to sign-off's extraction. The
bf outputs are repaired in these steps too, because with one corner
loaded ``bf_clk`` at its port has its own latency. No clock cell or
register changes master in this step.

-------------
9. Floorplan
-------------

9.1 Outline and macros
~~~~~~~~~~~~~~~~~~~~~~

The core is 2,933.42 x 1,961.12 um (1.496:1). The bank row sets its width.
The height is the one that the planned 46% utilization of standard cells and
macros over the core needs, rounded down to whole rows and capped at the die
limit, so the placement starts at 46.09% (section 12.8).

The macro placement follows the data flow. The row banks stand in one row
along the north edge in MX orientation, and the column banks in one row along
the south edge in R180, each west to east from bank 0 to bank 3. Every SRAM
then has its write port facing its writer and its read port facing its
reader, and the clock pins of the eastern banks lie toward the mid-line.
SRAMs stand at least 60 um apart. Each top edge lies 0.3 um below a line of
the 6.9 um global-route grid. The global router blocks the vertical edges of
the grid cell that holds a macro's top edge, so with the edge 0.8 um above a
grid line (the first outline) the cells in the first rows above each bank,
and the write-port pins on its top face, had no way up or down, and that row
of grid cells held most of the overflow.
Each end bank is separated from the core's side edge by a 10 um channel
under a hard placement blockage. The channel carries no pins and holds no
cells, which leaves the ten control and address pins on each side face of
the macro free for routing.
The gaps between banks lie under soft placement blockages, so that global
placement leaves them to the repeaters of the routes through them. Where
each gap opens into the centre band, a hard placement blockage 20 um deep
reaches 10 um past both bank corners, and the rows that cross it are split
around it, so that every route into the gap turns the bank corners on free
tracks. Without it, the centre band below the gap between row banks 0 and
1 was placed at up to 93%, and detailed routing left its only shorts at
that bank corner (run record "Releases 1.5 and 1.6", section 2).

9.2 Regions
~~~~~~~~~~~

The regions from north to south are listed below.

======================  =======================================================================
Region                  Contents
======================  =======================================================================
north channel, 130 um   row link pins, receivers and transmitters, each above its bank
north SRAM row          row banks 0 to 3, west to east
centre band, 900 um     clock root, ingress, splitter, configuration and idle detect in the
                        west, scheduler and crossbar in the centre, column link units in the east
south SRAM row          column banks 0 to 3, west to east
south channel, 100 um   packer in the middle, bf pins in the middle 1.5 mm of the edge
======================  =======================================================================

The pins sit on the edges given in Teak-CT Ports and Registers, section 1.
The clock pins and the root cluster are at mid-height on the west edge.
Signals route on met1 to met4. Power uses met4 and met5, with met5 straps
over the SRAMs joined to their met4 rings. Floorplan, macro and pin placement
are scripts that find objects by name.

---------------
10. Clock tree
---------------

A root cluster beside the ``clk_root`` pin holds the test mux, the five root
gates and the divide counter. Below it the flow builds every tree by
script, and the stock tree builder is handed one leaf net that a clock
buffer already drives, which it leaves unchanged. Every leaf gate is cloned
by region, so that each clone sits among its registers and drives them
itself, and no buffer stands below a gate. Registers without a leaf gate
get leaf buffers, and the SRAM clock pins, which are sinks of the clk_half
tree, get a leaf buffer for every two. Hubs collect the leaf drivers, and
each domain's root gate drives lines of repeaters out to its hubs. A
register therefore lies behind the test mux, its root gate, a root buffer,
the line, a hub and its leaf driver.

The levels are listed below. A span is the half-perimeter of a level's
loads.

=======================  ==============  =========================================  ===========
Level                    Cell            Loads                                      Span (um)
=======================  ==============  =========================================  ===========
root buffer              buf_16          up to 12 line starts                       beside gate
line start and repeater  clkbuf_16,      next repeater, or up to 8 hubs             800 a
                         buf_16                                                     segment
hub                      clkbuf_16,      up to 16 leaf drivers                      250
                         buf_16
leaf gate clone          sdlclkp_4       up to 6 registers                          100
leaf buffer              clkbuf_16       up to 20 registers                         150
SRAM leaf buffer         clkbuf_16       up to 2 SRAM clock pins                    100
=======================  ==============  =========================================  ===========

The tree step also sizes the test mux from mux2_2 to mux2_8, which saves
0.175 ns at ss. A clone keeps its original's clock, enable and test enable
nets. The enable nets of the clones grew from at most 41 to at most 102
pins spread over the block, so the tree step groups their gate pins, at
most 16 within 250 um behind a buf_4, with a buf_8 above every 16 groups.
A clone of 8 to 13 registers put register clock pins over 150 ps of slew at
tt on global routes, and a clone of 6 did not. Small groups of other levels
may join a neighbour up to a third over the limits, but a clone may not,
because a merged clone of 7 registers over 140 um reached 156 ps at tt
signed off.

Hubs are grouped by floorplan band first, so that no line drives hubs on
both sides of an SRAM row. A line is cut into segments of at most 800 um,
and its first segment, out of the root cluster, into at most 700 um.
Segments of 1,000 um, the longest that a buf_16 drives within the 0.45 ns
stage slew on met1 and met2 at sign-off's 1.8 ohm/um, reached 0.66 ns
signed off where the router lengthened them, and a first segment of 742 um
reached 0.505 ns. Each repeater is aimed one segment back along the way from the
hubs to the root cluster, through the nearest bank gap where the way
crosses an SRAM row, and placed at the nearest legal spot. The span from
that spot is measured again with the gap detour included, and the aim is
brought back toward the loads in 25 um steps until the segment fits.

Line, hub and root nets carry the double-width, double-spacing rule
``clock_trunk`` on met3 and met4. Clock nets may use met1 to met4 at global
route, and the router lays most line wire on met1 and met2, where it stays
at minimum width. Held to met3 and met4, two lines went round the die edge
instead of through a bank gap (run record "Release 1.4, cloned-gate clock
tree", section 2), so the
range stays open.

The tree is balanced in a session of its own with the slow corner alone
loaded, on global routes with the flow's layer settings. The session times
the wire with the figures per um that sign-off's extraction gives this
block's routed wire at ss (met1 and met2 at 1.8 ohm/um with vias, against
the platform's 0.893), because on the platform's figures the longest lines
read 0.31 ns early and a spread of 0.307 ns became 0.674 ns signed off.
The window is fixed once, from the tree before balance: its top is the
arrival that all but one register in a thousand reach, and it reaches
0.25 ns below. Every branch whose earliest register lies before the window
gets delay stages at its top input, as far as its own latest register and
the window's top allow, and one that cannot take the delay whole is
visited below. Delay stages are placed at least 10 um clear of the SRAM
edges. The long line wires still read later on global routes than signed
off (clk_half's latest registers 4.874 against 4.673 ns at ss in
rx64-r27), while the delay stages do not, so the balanced branches end
above the latest natural register once extracted. All four
branches are balanced to the one window, because in shift scan_clk reaches
every register and the crossings compare the functional clocks. Each pass
is legalized and routed again before it is measured, for up to eight
passes. The delay table holds the stage delays measured on global routes
(clkdlybuf4s50_2 1.16 ns, s25_2 0.72 ns, s15_2 0.59 ns and clkbuf_2
0.21 ns, each delay cell followed by a clkbuf_2), because the Liberty
estimate overstated them by 11 to 30% and the balance stalled. Branches
still early by less than the smallest stage have their leaf driver stepped
down a size, unless that takes its output slew past 0.22 ns at ss (150 ps
at tt) or its registers past the latest one.

After routing and the ECO stage, a clock trim corrects the balanced
branches on sign-off's extraction at ss (``make clock-trim``). Each
register later than 4.650 ns has the balance stage nearest to it on its
clock path made faster: a clkdlybuf4s25_2 becomes a clkdlybuf4s18_2 of the
same width, and a clkbuf_2 that drives one clock gate or register alone is
taken out, its load joining the hub in front of it. Only balance stages
are touched. The trimmed clock nets are routed again with every other
clock net held. The trim runs twice, the second time on the extraction of
the first, because the estimate of a trimmed net misses its new wire and
the hubs that take the loads of removed stages become slower. The result
replaces the routed database only if sign-off's routing, parasitics,
antenna, electrical and slack checks keep their results and no register is
later than 4.690 ns in the functional mode, 8 ps under the insertion at
which the miss is listed, for scan_clk's later arrival in shift.

A finish session then brings the ``bf_clk`` pin 0.15 ns after the later of
two mean arrivals at ss, that of the bf output registers and that of every
register, and 0.08 ns after the mean of the clk_root registers at ff, to
meet the shift-mode output hold of ``bf_clk`` at every corner. Delay stages
in front of the port buffer, which stands at the south edge, bring the pin
near both targets, and a trim step sizes the port buffer (buf_4, buf_2 or
buf_1) and the clkbuf_2 in front of it. Each bf output gets two delay gates
in front of its port buffer, about 0.4 ns at ff, to restore the hold that
the later pin takes from it. The finish session also repairs the enable
trunks for slew and load before the flow's timing repair.

Every net of the tree is a clock net in the database, from the clock ports
down to the register and SRAM clock pins. After the tree, CTS, global
route, detailed route and the final stage the flow checks the net type and
rule of every clock net, and fails a clock net that crosses an SRAM or
whose global route is more than 1.5 times its half-perimeter and two
gcells. A net of more than two loads is measured against its rectilinear
spanning tree instead, because a cluster routes at up to twice its
half-perimeter with no detour. A net whose pins lie within one gcell pitch
may take three gcells of guide, because the pins of abutting cells can fall
in neighbouring gcells of one row and the router can join them through the
next row. The constraints hold the clock path to 0.5 ns of slew, the stage
slew of 0.45 ns at ss with a little room.

The limits on the trees are listed below. Each holds at every corner and is
measured by the project's clock script on the routed layout.

=============================================================  ===========
Quantity                                                       Limit (ns)
=============================================================  ===========
skew within each domain                                        0.6
arrival difference of two functional clocks at a crossing      0.6
insertion from the ``clk_root`` pin                            3.5
=============================================================  ===========

Registers on port paths are held to their clock's mean arrival by
sign-off's ``clocks`` check, within 3% of the period or 500 ps, as the block
has macros. The clock script does not repeat it.

The tree was measured on rx64-r12's placement at global route, with the
lines on met1 and met2 (run record "Clock tree with cloned leaf gates",
section 6), against the earlier tree of leaf clusters, taps and lines
balanced by delay cells. The figures at ss are listed below.

=====================================  ==============  ==============
Figure at ss, global route             Earlier tree    This tree
=====================================  ==============  ==============
insertion (ns)                         5.639           4.114
clk_root / clk_half / clk_quarter      0.431 / 0.688   0.354 / 0.346
skew (ns)                              / 0.178         / 0.149
scan_clk skew in shift (ns)            0.761           0.401
worst crossing difference (ns)         0.480           0.315
hold cells                             1,801           1,092
=====================================  ==============  ==============

Routed and extracted in release 1.5 (run rx64-r27), the tree gave 4.732 ns
of insertion at ss, set by balanced branches. After the clock trim (run
rx64-r27t) it gives 4.663 ns (4.676 ns for scan_clk in shift), skews of
0.406, 0.415 and 0.238 ns for clk_root, clk_half and clk_quarter and
0.415 ns for scan_clk, a worst crossing difference of 0.264 ns and no clock
pin over 0.5 ns (0.445 ns at worst). The insertion limit is missed on this
outline (section 12.9) and stays listed as open.

----------------------------
11. Power, idle and scan
----------------------------

11.1 Clock gating and idle
~~~~~~~~~~~~~~~~~~~~~~~~~~

At least 90% of flops sit behind clock gates, because every register group
with a load enable is clocked through ``teak_clock_gate``. The idle detector
stops the gated clk_root branch, clk_half and clk_quarter when IDLE_COUNT is
not zero and the following has held for IDLE_COUNT consecutive clk_root
cycles.

* No word has reached the ingress input register and no flit has reached any
  receiver input register.
* No frame is open, every transmitter queue and receive buffer is empty, and
  the response queue is empty.
* Every receiver has returned all its initial credits and has no credit
  return pending.

While the block is idle, only the free branch of section 7.2 is clocked. It
holds about 30 registers and 20 leaf gates, so it is short, and its lines end
at the link units, the ingress and the root cluster. Every other register
stops at its root gate, and ``bf_clk`` keeps running with ``bf_valid`` low.
A credit pulse is counted by its counter's gate whether the block is idle or
not.

A word or flit wakes the block through its input register. Counted from the
edge E that captures its valid bit, ``wake`` opens ``u_gate_root`` at E + 1,
so the word or flit is written into the skid or receive buffer one edge after
it arrives, as in normal operation. ``root_enable`` keeps the branch open at
E + 2, and from E + 3 on the released stop keeps it open. The divided enables
follow the released stop, so the first clk_half edge comes 3 or 4 edges after
E and the first clk_quarter edge 3 to 6, depending on the divide phase. No
data waits on them before the write into the buffer, and from E + 2 on every
gate enable is the one of normal operation. A word or flit that arrives while
the block is idle therefore reaches every output in the same cycle as it
would with IDLE_COUNT at 0.

11.2 Power
~~~~~~~~~~

Standard-cell idle power, with traffic stopped and configuration kept, must be
at most 15% of the full-load figure, both taken from the "workload" run. The
static IR drop must be at most 2% on each rail (36 mV at 1.80 V), taking
4 mW for each SRAM (est.).

With the receive and skid buffers on the free branch, run rx64-full4 in
``runs/`` measured 11.5 mW idle against 63.8 mW at full load (18.1%), and the
free branch took 11.46 mW of the idle figure. The 388 entry gates and their
share of the free buffers took 7.62 mW of it, and the rest 3.84 mW, of which
0.87 mW went to the 291 free registers. The limit allows 9.57 mW. The table
below gives the estimate (est.) for the free branch of section 7.2.

==============================================================  ============  ==============
Case                                                            Idle (mW)     Of full load
==============================================================  ============  ==============
free buffers removed with their sinks                           about 3       about 5%
every free trunk line kept, gates and leaf clusters removed     about 9       about 14%
==============================================================  ============  ==============

The second case leaves little margin. Delay that the balancing step adds to
the shorter free branch counts against it, so the change is accepted only on
the ``check-idle-power`` figure of the routed block.

11.3 Scan
~~~~~~~~~

The design has full scan and synchronous reset. There are eight chains on
``scan_in[7:0]`` and ``scan_out[7:0]``, shifted by scan_clk at 25 MHz. A
chain never crosses from one clock tree to another, so no lockup latch is
needed, and no chain ends on the first stage of a synchronizer. The divide
counter and the gate enable registers are ordinary clk_root registers, so
they are on the chains too. The RTL leaves ``scan_in`` unused and ties
``scan_out`` low, and the flow replaces the flops and stitches the chains.

-----------------------
12. Sizes and margins
-----------------------

12.1 Frame period and rates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A data frame is 4 + 1,024 words, so at one ingress word per clk_root cycle a
frame period is 1,028 clk_root cycles (13.71 us). Its 1,024 payload words
leave as 256 data words after one header word, and at one word per
clk_quarter cycle of four clk_root cycles these 257 words also take 1,028
clk_root cycles. Both ends therefore carry 2.4 Gb/s, 32 bits at 75 MHz in and
128 bits at 18.75 MHz out. A quad in never yields more than one word out, so
the output always keeps pace with the input, and each configuration packet
costs the frame stream exactly one output slot.

12.2 Link load and column-hop burst
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A row link carries one payload word in four, which is 256 words and a header,
or 514 flits, in each 1,028-cycle frame period. That is 50% of its capacity of
one flit per clk_root cycle, spread evenly over the frame. The column hop is
bursty. In a scheduler pass each output takes one 32-bit word per clk_half
cycle, two flits every two clk_root cycles. A pass takes 526 cycles on every
column link: the two header flits, 12 idle cycles while the chip's own column
writer checks the header and the scheduler's read pipeline fills, and the 512
payload flits at one flit per cycle. The link then waits for the next frame.
Its average load is also 50%, but its credits must carry the burst at full
rate.

12.3 Credit round trip and RX_DEPTH
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link budgets of 7.3 ns out and 7.3 ns in add to 14.6 ns, which is more
than one clk_root period, so each direction of a link has a register stage in
the link adapter at the die edge. The round trip of a credit, from the cycle
in which a flit leaves a transmitter to the cycle in which its credit lets
another flit leave, is built up below from the specification's return limit.

=====================================================  ===============
Stage                                                  clk_root cycles
=====================================================  ===============
adapter stage, flit direction                          1
receiver, flit valid to credit pulse (limit)           12
adapter stage, credit direction                        1
transmitter credit input register                      1
credit count to the next flit on the pins              1
round trip                                             16
=====================================================  ===============

A link runs at one flit per cycle only while its credits cover the whole
round trip, so it sustains min(1, RX_DEPTH / T) flits per cycle for a round
trip of T cycles. RX_DEPTH is therefore the longest round trip carried at
full rate. It must be at least 16, and the planned depth of 32 carries the
column burst at full rate for round trips up to 32 cycles. When a column link
falls below full rate, the scheduler stalls all four outputs together and a
pass takes 12 + 514 T / RX_DEPTH cycles, the 12 idle cycles included. That
still fits in the frame period for T up to 1,016 RX_DEPTH / 514, just under
2 RX_DEPTH, which is 31 cycles at a depth of 16. The row links need only
half rate and hold their load over the same range.

12.4 Reset release skew
~~~~~~~~~~~~~~~~~~~~~~~

A receiver starts its initial credits 64 clk_root cycles after its reset ends,
and a transmitter counts credits from the first cycle after its own reset
ends. Releases of neighbouring chips that lie within 48 cycles of each other
therefore leave 16 cycles of margin, which covers the one-cycle uncertainty
of the synchronizer at each end and the adapter stage, and no initial credit
is lost. A credit that is lost is lost until the next reset, and the link then
runs short of credit or times out.

12.5 Deadlines and link timeout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A row half is written over a whole frame period, and the same half is wanted
again by the frame after next, one frame period after the half closes. In
that time the row group may wait out its deadline, and the scheduler's pass
then takes 526 cycles, so ROW_DEADLINE + 526 must not exceed 1,028 and
ROW_DEADLINE is at most 502. The default of 256 meets this with 246 cycles
to spare, and it covers a skew of a quarter of a frame period between the
frames of row-mates.

LINK_TIMEOUT defaults to one frame period, 1,028 cycles. It must outlast the
wait for a neighbour's initial credits after reset, up to 48 + 64 cycles and
three register stages, or about 115 cycles, because a live link would
otherwise go down at the start of every observation. In a backed-up array
the live column writers stall in every frame, and their neighbours wait for
credit for up to one 526-cycle pass less what the receive buffer absorbs,
about 510 cycles at an RX_DEPTH of 16. That wait must stay below the hold
limit LINK_TIMEOUT - 32 of section 5.3, or a live frame is dropped in every
frame. The host therefore keeps LINK_TIMEOUT at 550 or more, the same on
every chip.

A column half is written in one 526-cycle pass and read by the packer in
1,028 cycles. Two halves cover 2,056 cycles, so a column group that waited D
cycles in every frame would keep full rate only for D up to 502. For this
reason the bank of a down link is closed at once, and no frame waits for a
dead source once its link is down. The column deadline matters in the frame
in which a neighbour dies. Its row-mates stall at their splitters for up to
LINK_TIMEOUT before the link goes down, and their row groups may then wait up
to ROW_DEADLINE, so their column frames can reach the other rows up to
1,028 + 256 = 1,284 cycles late. COL_DEADLINE must be larger, so that the live
sources of that row are kept and not zero-filled.

The column deadline has an upper bound too. While the packer waits for the
late row, the column writers of the on-time rows fill their other half and
then stall on the half that the packer still holds. That stall lasts
COL_DEADLINE + 1,028 - 1,530 = COL_DEADLINE - 502 cycles. The neighbour's
transmitter keeps sending until it has filled the receive buffer, RX_DEPTH
flits at one flit per cycle, and then waits for credit for the rest of the
stall, COL_DEADLINE - 502 - RX_DEPTH cycles. At the default registers and
RX_DEPTH 64 that wait is about 834 cycles. The hold limit of section 5.3
ends it at LINK_TIMEOUT - 32 by dropping the waiting frame, so a healthy
link is never marked down, but the frame of a live source is then lost. A
single late frame drops nothing while
COL_DEADLINE - 502 - RX_DEPTH < LINK_TIMEOUT - 32, that is
COL_DEADLINE < LINK_TIMEOUT + 470 + RX_DEPTH = 1,562. The default of 1,400
lies inside the window from 1,284 to 1,562, with 116 cycles of margin below
and 162 above. The window exists only for ROW_DEADLINE below
470 + RX_DEPTH, which the bound of 502 meets at RX_DEPTH 64. After that
frame the back-pressure delays the on-time rows at their ingress until
every row runs at the same offset, and the output returns to one word per
clk_quarter cycle.

In release 1.3 a column bank is silent after N = 2 consecutive closes by
COL_DEADLINE with no header between them that clears its count
(section 5.4). N has a lower bound, because a healthy link must never be
marked silent, and an upper bound, because the live column neighbours must
not time out while the silent bank is still waited for.

A live source is closed at COL_DEADLINE only when its frame reaches the
column group more than COL_DEADLINE after the group starts timing it. The
largest such delay comes from the death of a row-mate, and the window above
keeps that frame when the rows reach the column group together. Ingress
frames of different rows may lie up to a quarter of a frame period apart,
the skew that ROW_DEADLINE covers between row-mates. The frame of a row that
already lagged by that much reaches the group up to 1,284 + 256 = 1,540
cycles after the timing start, so each live source of the row can be closed
late once, in the frame in which its row-mate dies. The header of that
frame still arrives, at most 1,540 cycles after the start, and clears the
count, because it is frame E - 1 or E. The group times the next frame only once this one is closed in all
four banks, so the next close by the deadline comes no earlier than
2 x 1,400 = 2,800 cycles after the same start. Two closes without a header
between them would need a lag of more than twice COL_DEADLINE, and a
healthy source reaches a count of 1 at most. N must therefore be at least 2.

A single frame closed at COL_DEADLINE holds the live column writers for at
most COL_DEADLINE - 502 = 898 cycles, and their neighbours wait about
RX_DEPTH cycles less, as derived above, but the waits grow when late frames
follow each other. Each live column writer stalls on the half of the frame
two earlier, and the longest credit wait of its neighbour in the
"silent_neighbour" run of release 1.1 is listed below against the number of
frames that had closed at COL_DEADLINE before the stall.

==================================  ===================
Frames closed at COL_DEADLINE       Wait (clk_root)
==================================  ===================
1                                   829
2                                   890
3                                   1,029
==================================  ===================

After three late frames the wait passes LINK_TIMEOUT (1,028), which the
hold limit of section 5.3 turns into a dropped live frame. Two late frames
keep it at 890, below the hold limit of 996, so N must be at most 2, and
N = 2 is the only value that meets both bounds on a column path with
slack. The
third frame of a silent source is then closed at once, and from that frame on
the output runs at one word per clk_quarter cycle.

The upper bound holds only while the column path has slack. A frame closed
at COL_DEADLINE leaves the ingress backed up for the rest of the
observation, since input and output then run at the same rate, and the live
column writers then stall in every frame. Their neighbours wait for credit
for about one 526-cycle pass less what the receive buffer absorbs, about 430
cycles. A later close at COL_DEADLINE adds up to 898 cycles to that wait,
about 1,320 cycles in all, whatever N is. This follows when a column source
falls silent after an earlier late frame of the same observation, when a
second one falls silent, and when a bank whose count was left at 1 is closed
at COL_DEADLINE again.
No setting of the registers shortens that wait while ROW_DEADLINE covers the
skew between row-mates, because it is then about COL_DEADLINE - 86 cycles and
the window above needs COL_DEADLINE above LINK_TIMEOUT + ROW_DEADLINE. The
hold limit of section 5.3 ends it at LINK_TIMEOUT - 32 by dropping the frame
that the live writer waits with, so the live column neighbours wait at most
LINK_TIMEOUT - 32 cycles plus the delays of the link, and that frame of each
live source in the row reaches the output zero-filled and flagged.

The silent count does not cause this case. Releases 1.1, 1.2 and 1.4 have
it in every frame of a silent source, with waits of 1,029 cycles in their
"silent_neighbour" run, and a neighbour may then mark a healthy link down.
Releases 1.5 and 1.6 have the hold limit of section 5.3 instead. In release
1.5 a silent source can then cost a live frame in every frame in which the
limit fires, and release 1.6 bounds that to the frames closed at
COL_DEADLINE before the count reaches N (Teak-CT Design Review, section 9).

12.6 Response queue
~~~~~~~~~~~~~~~~~~~

A read accepted between frames F and F + 1 delays frame F + 1 by one quad at
the ingress, and the free slot reaches the output one frame period and one
scheduler pass later. The response does not wait for that slot. It takes the
slot after the last word of the frame being sent (section 2.5), and the
frames behind it move back by one slot until the free slot reaches the
output. A response therefore enters the queue 3 clk_root cycles after the
read's last word is accepted, waits at most one frame of 257 slots, and
reaches ``bf_data`` two slots later, at most 3 + 1,028 + 8 = 1,039 clk_root
cycles after the read. Each response queued ahead of it adds at most one
frame and its own slot, 1,032 cycles, so the last of eight outstanding reads
is answered within 1,039 + 7 x 1,032 = 8,263 cycles.

Eight entries hold one read of each status and counter register (LINK_DOWN,
STATUS, FRAME_NEXT and the four counters) with one to spare. Releases 1.3
and 1.6 add LINK_SILENT, which takes the spare entry. A ninth outstanding
read is held at the ingress until a response leaves, which can stop the
ingress for up to 1,039 cycles, longer than ROW_DEADLINE, and makes this
chip's sources late at its row-mates. The host therefore keeps at most eight
reads outstanding.

12.7 Cell count
~~~~~~~~~~~~~~~

The units of section 2.2 were estimated at about 20,000 synthesized cells,
or 24,000 placed, before scan, hold and clock cells. RX_DEPTH (16 to 64) is
the sizing parameter, and a deeper buffer buys tolerance of a longer round
trip (section 12.3). At a depth of 32 the first placed run held 26,019
cells. At the top depth of 64 the placed run holds 29,845 standard cells
(500,584 um2, well taps not counted), so RX_DEPTH is 64 and the planned size
is corrected from 35,000 to 30,000 placed cells. No logic is added to reach a
size. The runs are recorded in ``runs/``.

12.8 Outline
~~~~~~~~~~~~

The outline follows from 46% starting utilization, counted as the
synthesized standard cells plus the macros over the core, from the SRAM
rows, from the 1:1 to 1.5:1 aspect limit and from the specification's die
area of at most 5,861,000 um2. The table below gives the derivation for the
synthesized netlist of release 1.5 (375,018 um2 of cells, 2,651,326 um2 with
the macros).

==============================================================  ==================
Item                                                            Value
==============================================================  ==================
SRAM macro                                                      683.1 x 416.54 um
eight SRAMs                                                     2.276 mm2
synthesized standard-cell area                                  0.375 mm2
core that 46% needs                                             5,763,753 um2
width, 4 x 683.1 + 3 x 60.26 + 2 x 10 um, on the site grid      2,933.42 um
height that 46% needs, whole rows rounded down (722 rows)       1,963.84 um
die at that height                                              5,864,787 um2
height capped at the die limit (721 rows of 2.72 um)            1,961.12 um
aspect                                                          1.496
starting utilization                                            46.09%
die, with margins of 22 sites and 4 rows                        2,953.66 x 1,982.88 um
die area                                                        5,856,753 um2
==============================================================  ==================

At the aspect limit the core can be at most about 2,938 um wide, so the
bank row can spend about 206 um on gaps and side channels. The gaps
between banks stay at 60 um, because every net between a row receiver in
the north channel and the logic in the centre band crosses the bank row
there. With 50 um gaps and 25 um side channels, global routing
overflowed on met2 in the gap between row banks 1 and 2 (run
rx64-outline2). The side channels shrink to 10 um instead. They carry no
pins, and they stay under a hard blockage, because rows that short get no
well tap. The height is rounded down to whole rows and capped at the die
limit, so the start lies at 46% or a little above. The netlist of the frozen
RTL (2,648,961 um2 of cells and macros) needs 721 rows without the cap and
starts at 46.05% on the same outline. ``floorplan.py`` applies the cap, and
``check-floorplan`` and ``check-util`` judge the start, the die area, the
gaps and the keep-outs.

12.9 Clock insertion and gating slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The farthest register from the ``clk_root`` pin,
``u_row_rx2/gen_entry[43].stored[6]``, lies 3,532 um away (Manhattan) in
the north-east corner. The insertion budget at ss is built up below for its
path through the tree of section 10, one stage at a time, from delays
measured in OpenSTA at ss_100C_1v60 with the 5% late derate on the tree's
global routes (run record "Clock insertion budget at ss"). Every register
sits behind the same kinds of stage, so the budget holds for all three
functional clocks.

=============================  ==========  =========  ============  ==========
Stage                          Cell        Load (fF)  Slew in (ns)  Delay (ns)
=============================  ==========  =========  ============  ==========
port, driving cell             buf_4       11.8       -             0.052
test mux, five root gates      mux2_8      30.1       0.076         0.347
root gate, four root buffers   sdlclkp_4   65.3       0.126         0.553
root buffer, ten lines         buf_16      94.6       0.321         0.376
line, 3,361 um in 4 segments   clkbuf_16,  150-173    0.17-0.31     1.937
                               buf_16
hub, eleven clones             buf_16      103.7      0.297         0.378
leaf gate clone                sdlclkp_4   30.0       0.180         0.451
total at global route                                               4.094
=============================  ==========  =========  ============  ==========

The six fixed stages take 2.157 ns at ss, the line 0.576 ns/mm. On met1 and
met2 the line rises by about 0.094 ns/mm from the estimate to sign-off's
extraction, because the extracted resistance is twice the estimate's, so
the path would read about 4.48 ns signed off. On met3 and met4 at double
width a buf_16 line within the 0.45 ns stage slew costs about 0.433 ns/mm
with segments of up to 1,400 um, against 0.598 ns/mm on met1 and met2, and
the path comes to about 3.70 ns. The kit has no larger mux or clock gate,
one buffer beside the root gate gains nothing, and the root cluster already
stands 33 um from the pin, so the fixed stages cannot be cut by the flow.

The limit of 3.5 ns is therefore out of reach on this outline. The fixed
stages leave 1.25 ns for line, which at 0.433 ns/mm needs the farthest
register within about 3.05 mm of the pin. Of the outlines of the same die
area within the aspect range, only the tall one of 1,976 x 2,964 um, with
``clk_root`` at the middle of its long west edge, comes to about 3.50 ns,
with no margin, and its SRAM rows would have to be laid out again. A root
without the test mux in the functional path would save its 0.347 ns, but
needs the scan clock on ``clk_root``, which changes the block's pins.

The idle and divide enables launch from clk_root registers at the full
insertion, 4.1 to 5.6 ns at ss for the trees built, and are captured at
the root gates about 1 ns after the pin, so the gating check loses the
insertion below the gate. With about 1 ns of clock-to-output and logic, the
gate setup and 0.4 ns of uncertainty, it keeps at least 6.5 ns of slack in
the 13.333 ns period. The wake enable of ``u_gate_root`` launches from the input
registers at the same insertion and passes a seven-input OR beside the root
cluster after up to 3 mm of wire, so it arrives about 8.5 to 11 ns after
the pin edge against about 13.2 ns, which leaves 2 to 4.5 ns. The data gates
opened by a port valid lead their registers by about 0.6 ns, which leaves
about 4.5 ns after the 7.3 ns link input delay and about 6 ns after the
5.3 ns ingress input delay.

12.10 Wire length, antennas and slew margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On met1 to met4 the kit limits the ratio of a wire's side area to the gate
area that it reaches. The limit is 400 with no diffusion on the net and
rises with the diffusion area, to 2,609 at 0.0225 um2 and 11,600 at
22.5 um2 (piecewise linear in the technology LEF). A net's driver brings
its output diffusion, so a buf_4 (0.891 um2) allows a ratio of 2,956. Each
diode_2 adds 0.435 um2, which buys only about 170 more, so a net that is
much too long takes dozens of diodes. In rx64-final, 5,197 diodes sat on
529 nets, and single-load nets of 0.6 to 1.3 mm behind long-wire buffers
took up to 62 each.

The cure is to keep every run short. The figures for the longest run into
the input of a buf_4 (0.2475 um2 of gate) at a ratio of 2,956 are given
below. A wire's side area is twice its length times the layer's thickness.

=========  ===============  =====================  ==================
Layer      Thickness (um)   Side area per um       Longest run (um)
=========  ===============  =====================  ==================
met3       0.8              1.6 um2                457
met4       1.2              2.4 um2                305
=========  ===============  =====================  ==================

The slew budget at ss allows more. A buf_4 reaches 0.6 ns (the 0.75 ns
limit less the 20% margin of the repair after placement) at about 138 fF,
which is 640 um of met3 at 0.215 fF/um, and a buf_16 carries 1.9 mm. So the
antenna rule sets the length, and repair_design cuts every net into runs of
at most 300 um after placement (``-max_wire_length 300``). Every SRAM input
also gets a buf_4 just outside the macro edge nearest its pin, because the
macro's LEF gives each input only 0.06 um2 of gate, for which no diode count
passes the rule at any useful length.

The repair leaves its repeaters where its Steiner trees put them, often over
an SRAM, and the legalizer then moves them to the nearest bank edge, which
leaves runs well over 300 um. The repeaters of each chain are therefore
moved off the SRAMs and spaced evenly along a free path at most 270 um
apart, so that legalizing and pin offsets keep every run within 300 um. A
path is one of the two L shapes or a Z shape through the free bands and the
channels between the banks, and it may run at most 700 um longer than the
direct path, which reaches the nearest channel from the middle of a bank,
because a chain sent round to a far channel costs setup slack. Of the paths
that keep every gap within 270 um, the one with the fewest repeaters is
taken, then the shorter one. A run across a bank that no such path avoids
is kept and reported. A driver that then sees a longer first run is
repaired again, and the new repeaters are spaced in the same way.

At global route the diodes are placed first, with a ratio margin of 30%.
They load their nets, so the repair of slew and capacitance runs after them
on the same global routes, and its new cells are legalized and routed
incrementally. The nets that this repair routes again can break the rule
anew, so a second antenna pass follows. The ECO stage repairs what is left
on sign-off's extraction.

The repair at global route keeps a margin below the 0.75 ns slew limit on
the global-route estimate, and the margin must cover the rise from that
estimate to sign-off's extraction. A pin that the estimate puts just
within a margin m sits at 0.75 (1 - m) ns, and it stays within the limit at
sign-off while its ratio r of extracted to estimated slew holds
1 - m <= 1 / r. The ratios measured on rx64-r11 at ss in func mode, for
the pins that the estimate puts at 0.3 ns or more with the clock pins left
out, are listed below with the margins that follow from them (run record
"Slew rise from the global-route estimate, rx64-r11", sections 2 and 3). A
net counts as diode-loaded when it holds at least one diode.

======================  ======  ======  ===============  =======  ================  ==============
Nets                    Pins    Median  95th percentile  Maximum  Margin, 95th (%)  Margin, max (%)
======================  ======  ======  ===============  =======  ================  ==============
diode-loaded            1,031   1.21    1.37             1.45     27.0              31.2
other                   43,471  0.99    1.16             1.66     13.6              39.7
======================  ======  ======  ===============  =======  ================  ==============

The slew margin is therefore 30%, which covers the diode-loaded nets beyond
their 95th percentile. On rx64-r11 it left no pin within the margin on the
estimate over the limit at sign-off, where the margin of 20% left 16. The
few other nets that rise by more than 1.43 are left to the ECO stage. The
capacitance margin stays at 20%. The ratios hold only because the repair
runs after the diodes. They come from one run at one corner and mode, and
the margin has not yet been tried in a flow run.

---------------------
13. Verification plan
---------------------

13.1 Reference model
~~~~~~~~~~~~~~~~~~~~

The Python reference model ``model/teak_ct.py`` implements this specification
at the level of words and flits. From ingress packets, the traffic of the 15
other chips on the six links and the configuration state, it produces the
expected ``bf_*`` words and transmit link frames. The testbench compares the
"workload" run with vectors generated from it, and a unit test of the model
runs under pytest. For release 1.3 the model gains the silent count of each
column bank (section 5.4), LINK_SILENT and the ID of that release before the
ECO RTL is written, and its unit test covers rules 1 to 4 of section 5.4.

13.2 Protocol models
~~~~~~~~~~~~~~~~~~~~

The credit link and the bank half ownership are model-checked in Murphi
before their RTL, by ``make model``, outside CI. ``model/link.m`` follows one
direction of a link between two chips cycle by cycle, with flits, credits,
initial credits after resets that end apart, and the link timeout. A message
that reaches an end in a state that does not expect it is an error. A
constant selects the array reset, which must pass, or a reset of one end
alone and a release skew beyond the bound, which must fail.
``model/bank.m`` follows the bank writers, the deadline unit and the reader of
one group cycle by cycle, with the expected frame, the half owners, the
counts, the deadline counter and the down-link rule. Both check ownership,
data, order, credit conservation and freedom from deadlock. For release 1.3,
``model/bank.m`` gains the silent count of each bank and headers for frames
out of step before the ECO RTL is written, because a silent bank closed at
once and a header at the same clk_half edge are new collisions in the group.
It then also checks that a silent bank is closed as soon as the group's
counter runs.

The models are kept at the smallest sizes at which requests collide: a
receive buffer of two flits, link frames of three flits, two banks in a
group, frames of two words and frame numbers modulo 4. They leave out the
flit pairing, the column header and late flags, the counters, the crossing
between clk_root and clk_half, and the coupling of the row and column groups,
which appears only as a reader stall. Their configurations are listed below.

=====================  ===========================================================  ========
Configuration          Case                                                         Expected
=====================  ===========================================================  ========
link                   array reset, release skew within the bound                   pass
link-lone-rx           receiver reset alone                                         fail
link-lone-tx           transmitter reset alone                                      fail
link-wide-skew         release skew beyond the bound                                fail
bank                   deadline counter started by any close of the timed frame     pass
bank-complete-close    deadline counter started only by a complete close            fail
bank-silent-waited     silent bank waited for like a live one (release 1.3)         fail
=====================  ===========================================================  ========

The lone resets break credit conservation, which is why only whole-array
resets are supported. The link model also showed that the link timeout must
outlast the wait for the first initial credit after reset (section 12.5), and
the bank model that a counter started only by a complete close can deadlock
(section 5.1).

13.3 Testbench runs
~~~~~~~~~~~~~~~~~~~

The self-checking testbench ``tb/teak_ct_tb.sv`` is written from this
specification. It plays the 15 other chips over the six links with
credit-correct link models and checks every ``bf_data`` word and every word
on the transmit links. Its runs are listed below.

======================  ===========================================================================
Run                     Shows
======================  ===========================================================================
workload                full ingress rate and full link traffic for eight frames in steady state,
                        with the figures in_words_per_cycle, out_words_per_cycle and
                        credit_return_cycles, then a stopped-traffic window of at least 20 us
                        for idle power
dead_neighbour          two row neighbours and a column neighbour stop sending and returning
                        credits in mid-observation, the ingress resumes one LINK_TIMEOUT later,
                        live outputs keep full rate, dead sources are zero and flagged,
                        LINK_DOWN shows them, then column link 1 is disabled for two frames
wake_idle               back-to-back words and flits and credit pulses while idle lose nothing,
                        the column links and the ingress each wake the block alone, every
                        credit count is exact, and a frame from idle reaches the row links, and
                        a lone column flit from idle has its credit back, in the same cycle as
                        with IDLE_COUNT at 0
late_sources            two row neighbours late at this chip, a column header reporting a late
                        row-hop source, a row link disabled for two frames and one skipped local
                        frame give the right output and column header flags, zero fill and
                        counters
hold_limit_live         ten frames at full rate with column link 2 silent for frame 2 and column
                        link 1 silent from frame 7, so the array stays backed up: every frame of
                        the live column neighbours is written and sent, each live neighbour
                        waits under LINK_TIMEOUT - 32 cycles for credit, and only the silent
                        sources count in LATE_COUNT and DROP_COUNT
reset_phases            reset at the minimum length at each of the four divide counter phases in
                        mid-frame, outputs low in reset, no word after reset without a header,
                        no bf_clk period under 53.332 ns
reset_skew and          neighbour releases up to 48 cycles apart keep exact credit counts and
status_settled          full link rate, then STATUS bit 1 read 30 times while frames flow
config_regs,            one run, each test from its own reset: reset values, writes and reads
config_reads,           of every register, clearing counters, unmapped addresses, unknown
frame_next_after_read   quads and a high FRAME_NEXT value, then eight reads in mid-observation
and response_latency    with no output slot idle, then nine, every response arrives and in_ready
                        is held on the ninth, then a FRAME_NEXT write and a STATUS read right
                        behind a read at four phases, then one read in a backed-up array and
                        one with this chip's row 200 cycles ahead, each answered within 2,600
                        cycles
round_trip rt=16        full rate at a link round trip of 16 cycles, with a column link's
                        credits held back for 100 cycles, a column link idle after a burst
                        with an exact credit count, and a sweep of held column credits that
                        backs the local path up into the ingress
round_trip rt=24        the same at a round trip of 24 cycles
reset_traffic           reset in mid-traffic from a random start state (seed 7), with an access
                        in the first cycle after reset ends, a row neighbour pacing its
                        credits, and LINK_DISABLE of that backed-up row link for two frames
resync and              a second observation after idle restarting at frame 0 after a
frame_next_header_race  FRAME_NEXT write, idle entry waiting for initial credits, and bf_clk
                        running after the last frame while idle, then a FRAME_NEXT write swept
                        from 4 cycles after to 2 cycles before a row neighbour's header, which
                        gives the outcome of one order of the two
silent_neighbour,       column neighbour 1 keeps its link up and returns credits but sends
column_stall,           nothing for ten frames: each frame closes 1,400 to 1,416 cycles after
column_stall_rotated    its group starts timing it, that source is zero-filled and flagged
and column_stall_link0
                        late, every other source is delivered unless the hold limit of section
                        5.3 drops its frame, which the neighbour's credit wait predicts and
                        DROP_COUNT and LATE_COUNT count, no live neighbour waits LINK_TIMEOUT,
                        and the output rate is reported; then the case of section 12.5 with a
                        column frame closed late before another source falls silent, three
                        times, with the roles turned so that column link 2, 1 and then 0 is
                        held by the limit
======================  ===========================================================================

In release 1.3 three runs change as listed below. The bench stays at twelve
runs, so the new cases of section 5.4 join the "silent_neighbour" run, which
runs the tests silent_bank0 and silent_at_once after its own, each from its
own reset. The first two report the live neighbours' longest wait for credit.

=====================  ===========================================================================
Run                    Shows in release 1.3
=====================  ===========================================================================
silent_neighbour       column link 1 silent from reset, frames 0 and 1 closed at COL_DEADLINE
                       and every later frame at once at full output rate, LINK_SILENT bit 4
                       set, then headers out of step (E + 2 and E - 4 alone, then four frames
                       behind in traffic), which are dropped with the link kept silent, then
                       headers in step, which end the silence, then silent again, then
                       LINK_DISABLE bit 4 set and cleared with no header, which leaves the link
                       silent, and set with a header of frame E - 1, which ends the silence,
                       then a header of frame E + 1 swept across the close by COL_DEADLINE
                       from a count of 0, which leaves the link live, then a frame closed at
                       COL_DEADLINE before the link falls silent (the open case of
                       section 12.5)
silent_bank0           no ingress and no row traffic, column bank 0 closed at once from the
                       third frame and LINK_SILENT bit 6 set
silent_at_once         column links 1 and 2 silent and their headers of frames E - 1 and E
                       swept across a close at once, with the count following the order that
                       the frame check shows, then COL_DEADLINE 0 with every column link
                       disabled, which moves no count
config_regs and        ID 0x5443_0103 (0x5443_0106 in release 1.6), and LINK_SILENT read as a
config_reads           register instead of an unmapped address
late_sources           ID 0x5443_0103 (0x5443_0106 in release 1.6) in the register reads
                       before the row link is disabled
=====================  ===========================================================================

13.4 Other checks
~~~~~~~~~~~~~~~~~

The project's own scripts cover a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, the
clock-tree measurements of section 10 on the routed layout, and the floorplan
and scan targets of sections 9 and 11 on the placed design. The ``signoff``
command checks the testbench on RTL and netlists, coverage, mutants,
equivalence, clock-domain crossings, timing in both modes at the slow and
fast corners, the layout, the power grid and IR drop, and DRC and LVS. The
runs are recorded in ``runs/``.
