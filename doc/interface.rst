.. ===========================================================================
.. interface.rst  Ports and configuration registers of teak_ct
.. ===========================================================================

===========================
Teak-CT Ports and Registers
===========================

---------
1. Ports
---------

``teak_ct`` has 401 signal pins on the four edges of the die, given in the
edge column below. Data ports are timed at the rising edge of their clock. Budgets are the external delay at the pin, in ns,
with a minimum of 0 ns for every port. They count from the mean arrival of the
clock at the port registers, except those of the bf outputs, which count from
the ``bf_clk`` pin. Every input is driven by a sky130_fd_sc_hd__buf_4 and
every output drives 10 fF. Link k uses bits [16k + 15:16k] of its data bus and
bit k of its valid and credit buses. The ports are listed below.

=================  ===  =====  ============  =====  =======  =================================================
Port               Dir  Width  Clock         Edge   Budget   Function
=================  ===  =====  ============  =====  =======  =================================================
``clk_root``       in   1                    west            main clock, 75 MHz
``scan_clk``       in   1                    west            shift clock, 25 MHz, used when ``test_mode`` is 1
``rst_n``          in   1      asynchronous  west            reset, active low, synchronized on clk_root
``test_mode``      in   1      static        west            1 selects ``scan_clk`` for every register
``scan_en``        in   1      scan_clk      west   12 in    shift enable, test enable of every clock gate
``scan_in``        in   8      scan_clk      west   12 in    scan chain inputs
``scan_out``       out  8      scan_clk      west   12 out   scan chain outputs
``in_data``        in   32     clk_root      west   5.3 in   ingress word
``in_valid``       in   1      clk_root      west   5.3 in   ingress word valid
``in_ready``       out  1      clk_root      west   5.3 out  ingress ready
``row_rx_data``    in   48     clk_root      north  7.3 in   flits from the row neighbours
``row_rx_valid``   in   3      clk_root      north  7.3 in   flit valid from the row neighbours
``row_rx_credit``  out  3      clk_root      north  7.3 out  credit pulses to the row neighbours
``row_tx_data``    out  48     clk_root      north  7.3 out  flits to the row neighbours
``row_tx_valid``   out  3      clk_root      north  7.3 out  flit valid to the row neighbours
``row_tx_credit``  in   3      clk_root      north  7.3 in   credit pulses from the row neighbours
``col_rx_data``    in   48     clk_root      east   7.3 in   flits from the column neighbours
``col_rx_valid``   in   3      clk_root      east   7.3 in   flit valid from the column neighbours
``col_rx_credit``  out  3      clk_root      east   7.3 out  credit pulses to the column neighbours
``col_tx_data``    out  48     clk_root      east   7.3 out  flits to the column neighbours
``col_tx_valid``   out  3      clk_root      east   7.3 out  flit valid to the column neighbours
``col_tx_credit``  in   3      clk_root      east   7.3 in   credit pulses from the column neighbours
``bf_data``        out  128    clk_quarter   south  24 out   output word
``bf_valid``       out  1      clk_quarter   south  24 out   output word valid
``bf_clk``         out  1      clk_quarter   south           forwarded clk_quarter, 53.332 ns period
=================  ===  =====  ============  =====  =======  =================================================

The scan budgets of 12 ns apply in shift mode against scan_clk. In functional
mode ``scan_in`` and ``scan_out`` are held to half a clk_root period. ``rst_n``
is bounded by a maximum delay with its hold check cut.

-------------------
2. Port behaviour
-------------------

2.1 Ingress
~~~~~~~~~~~

A word moves at every rising edge of clk_root at which ``in_valid`` and
``in_ready`` are both high, and the source may send a word in every cycle.
``in_ready`` is a register output. It is low while the block is in reset,
while the skid buffer is nearly full, and while a configuration read waits
for a slot in the full response queue. No accepted word is ever lost. The
packet formats are given in the Teak-CT Specification, section 3.1.

2.2 Links
~~~~~~~~~

A flit is one clk_root cycle with ``*_tx_valid`` high, and a credit is one
clk_root cycle with ``*_rx_credit`` high. The receive side has no ready
signal, because a neighbour sends only while it holds credit. The frame,
flit and credit rules are given in the Teak-CT Specification, sections 3.2
to 3.4. The specification's limit on credit return, from ``*_rx_valid`` high
at the pins to the matching pulse on ``*_rx_credit``, is 12 clk_root cycles
without contention.

2.3 Output
~~~~~~~~~~

``bf_valid`` is high exactly in the cycles that carry a frame header, a data
word or a read response. ``bf_data`` and ``bf_valid`` change after each
rising edge of ``bf_clk`` at its pin and settle within 24 ns, so the
beamformer captures them at its next rising edge. ``bf_clk`` is high for
6.67 ns of each 53.332 ns period. Its period is never shorter, in reset and
idle included. The word formats are given in the Teak-CT Specification,
section 3.5.

2.4 Reset and idle
~~~~~~~~~~~~~~~~~~

The outputs in each state of the block are listed below.

========================  ============  =================================  ================  =========  ========
State                     in_ready      \*_rx_credit                       \*_tx_valid       bf_valid   bf_clk
========================  ============  =================================  ================  =========  ========
reset                     low           low                                low               low        held low
first cycles after reset  high          initial credits from 64 cycles on  low until credit  low        running
idle                      high          low                                low               low        running
running                   flow control  credit return                      flits             words      running
shift mode                scan data     scan data                          scan data         scan data  scan_clk
========================  ============  =================================  ================  =========  ========

While the block is in reset, a word, flit or credit pulse at its inputs is
ignored. From the first cycle
after reset ends, every input is taken (Teak-CT Specification, section 7.3).
While the block is idle, every input is taken exactly as in normal operation,
and the block wakes on it.

2.5 Silent column neighbour
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A column neighbour on column link k can keep its link up and return credits
while it sends no frame. Its sources are those of output lane k + 1, source
row (r + k + 1) mod 4. Releases 1.1, 1.2, 1.4 and 1.5 wait for it in every
frame, and release 1.3 marks the link silent after two frames (Teak-CT
Specification, section 5.4). Release 1.6 behaves as release 1.3 in this
section. In release 1.3 column bank 0, output lane 0, is silent in the
same way when the chip's own row has no ingress, and LINK_SILENT bit 6 shows
it. What is seen at the outputs and registers is listed below.

=============================  ==================  =====================  ==================  ==============================
Release and case               Column bank closed  Lane k + 1             LINK_SILENT bit     Output
=============================  ==================  =====================  ==================  ==============================
1.1, 1.2, 1.4 and 1.5, every   at COL_DEADLINE     zero, 4 flags set      address unmapped    0.7022 words per clk_quarter
frame                                                                                         cycle, live column neighbours
                                                                                              wait up to 1,029 cycles (1.5:
                                                                                              below LINK_TIMEOUT, live frames
                                                                                              dropped)
1.3, first and second frames   at COL_DEADLINE     zero, 4 flags set      set at the second   each frame waits COL_DEADLINE,
                                                                          close               live column neighbours wait
                                                                                              up to 890 cycles
1.3, third and later frames    at once             zero, 4 flags set      set                 one word per clk_quarter cycle
1.3, header in step            at COL_DEADLINE     data, flags as         cleared as the      one word per clk_quarter cycle
                               at the latest       received               header is taken
1.3, headers out of step       at once             zero, 4 flags set      set                 one word per clk_quarter cycle
=============================  ==================  =====================  ==================  ==============================

The four flags are bits 4sr + sc of the header's late flags for
sr = (r + k + 1) mod 4 and every sc. LATE_COUNT rises by one in every frame
that the bank does not receive, in every release. In release 1.3 only a
header for frame E - 1, E or E + 1 of the bank's writer ends the silence.
Its frame is written if it is E or E + 1, and frame E - 1 is dropped. A
header for any other frame is out of step, and it is dropped and leaves the
link silent. The payload words of every dropped frame are counted in
DROP_COUNT.

The waits of up to 890 cycles hold only if no frame of the observation was
closed at COL_DEADLINE before. Otherwise, in releases 1.1 to 1.4, the live
column neighbours wait about 1,320 cycles at the first close at COL_DEADLINE,
beyond LINK_TIMEOUT (Teak-CT Specification, section 12.5). In releases 1.5
and 1.6 a live column writer instead drops the frame it waits with once its
neighbour has waited LINK_TIMEOUT - 32 cycles for credit, counted while the
writer holds its input and the link's receive buffer is full (Teak-CT
Specification, section 5.3), so no live neighbour waits LINK_TIMEOUT. That
frame of the live source's lane reads zero with its four flags set, and its
256 words are counted in DROP_COUNT.
Release 1.5 keeps the rule of releases 1.1 and 1.2 for a silent source, and
release 1.6 that of release 1.3.

In every release a silent link is up. ``col_tx_valid[k]`` carries flits to
the neighbour for as long as it returns credits, ``col_rx_credit[k]``
returns a credit for every flit received, and LINK_DOWN bit 3 + k stays
clear.

-----------------------------
3. Configuration registers
-----------------------------

Registers have an 8-bit word address and 32 bits of data and are reached by
the configuration packets of the Teak-CT Specification, section 3.1. The
access types are listed below.

======  =============================================================================
Access  Meaning
======  =============================================================================
RW      read and write
RO      read only, and a write is ignored
RC      read, and any write clears the register to zero whatever the data
======  =============================================================================

The registers are listed below. An unmapped address reads as zero and ignores
writes. Bits outside the listed fields read as zero and ignore writes.

============  ===============  ======  ===========  ======  ==============================================================
Address       Name             Access  Reset        Bits    Function
============  ===============  ======  ===========  ======  ==============================================================
0x00          ID               RO      by release   [31:0]  block identification, listed below
0x01          CHIP_POS         RW      0            [3:2]   chip row r
                                                    [1:0]   chip column c
0x02          LINK_DISABLE     RW      0            [2:0]   row links 0 to 2 disabled
                                                    [5:3]   column links 0 to 2 disabled
0x03          LINK_DOWN        RO      0            [5:0]   link timed out, in the order of LINK_DISABLE, held until reset
0x04          LINK_TIMEOUT     RW      1028         [15:0]  clk_root cycles without credit before a link is down
0x05          ROW_DEADLINE     RW      256          [15:0]  row group deadline in clk_root cycles
0x06          COL_DEADLINE     RW      1400         [15:0]  column group deadline in clk_root cycles
0x07          IDLE_COUNT       RW      256          [15:0]  quiet clk_root cycles before idle, and 0 never stops
0x08          FRAME_NEXT       RW      0            [15:0]  written to every writer, the scheduler and the packer,
                                                            and read back as the next frame of the packer
0x09          STATUS           RO                   [0]     a frame is open in the block (read responses do not count)
                                                    [1]     every receiver has returned its initial credits, until reset
0x0A          FRAME_COUNT      RC      0            [31:0]  output frames sent
0x0B          DROP_COUNT       RC      0            [31:0]  payload words dropped by the frame check
0x0C          LATE_COUNT       RC      0            [31:0]  halves closed late
0x0D          ERR_COUNT        RC      0            [31:0]  unknown quads and ignored FRAME_NEXT writes
0x0E          LINK_SILENT      RO      0            [5:3]   column links 0 to 2 silent, in the order of LINK_DISABLE,
                                                            releases 1.3 and 1.6
                                                    [6]     column bank 0 silent, releases 1.3 and 1.6
0x10 to 0x15  TX_CREDIT0 to 5  RO      0            [7:0]   credit count of row links 0 to 2, then column links 0 to 2
============  ===============  ======  ===========  ======  ==============================================================

Releases 1.2 and 1.4 keep the RTL of release 1.1 and read the same ID. The
other releases differ from them in the registers listed below, and the host
tells them apart by the ID.

============  ===============  ===================  ===================  ===================  ===================
Address       Name             Releases 1.1, 1.2    Release 1.3          Release 1.5          Release 1.6
                               and 1.4
============  ===============  ===================  ===================  ===================  ===================
0x00          ID               0x5443_0100          0x5443_0103          0x5443_0105          0x5443_0106
0x0E          LINK_SILENT      unmapped             bits [6:3] as above  unmapped             bits [6:3] as above
============  ===============  ===================  ===================  ===================  ===================

The counters wrap at 2^32. CHIP_POS is taken by the splitter, the scheduler
and the packer, each at the start of its own frame. LINK_TIMEOUT, the two
deadlines and IDLE_COUNT apply to counts that start after the write. A frame
is open as defined in the Teak-CT Specification, section 4.4. Every field is
defined further in that specification: the deadlines and link rules in
section 5, idle in section 11.1 and the frame numbering in section 4.4.

---------------------------------------
4. Requests on one register or resource
---------------------------------------

Where two requests can meet on one register or resource, the outcome is
listed below. Where the order is free, both outcomes are correct and a
testbench accepts either.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A clearing write to a counter and an increment of it in the same
       cycle
     - The order is free. The counter reads 0 or 1 afterwards.
   * - A read of a register and an update of it by the block
     - The read returns the value in the cycle in which it enters the
       response queue. That is the third clk_root edge after the edge that
       accepts its last word, and later only while a data frame ahead of it
       or a full queue holds the parser. An update in between may or may not
       be included, so the order is free.
   * - A write to LINK_TIMEOUT, ROW_DEADLINE, COL_DEADLINE or IDLE_COUNT while
       the count it bounds is running
     - The running count keeps the old limit, and the next count uses the new
       one.
   * - A payload word and the deadline closing its half late, at the same
       clk_half edge
     - The close takes effect first. The word is dropped and counted in
       DROP_COUNT, and its credit is returned.
   * - A payload word for a half that was already closed late
     - The word is dropped and counted in DROP_COUNT, and its credit is
       returned. The half reads as zero from the word's index on.
   * - A header for a frame that is neither the expected frame E nor E + 1,
       including a frame whose half was already released
     - The header and its 256 payload words are dropped, the payload words
       are counted in DROP_COUNT, and their credits are returned.
   * - A header for frame E at a writer whose half E[0] is still held by the
       reader
     - The writer stalls and withholds credits until the reader releases the
       half. Nothing is dropped.
   * - A reader releasing a half and its writer waiting for it, at the same
       clk_half edge
     - The order is free. The writer writes in that cycle or the next, and no
       word is lost.
   * - A configuration read that finds the response queue full (a ninth
       outstanding read)
     - The read waits at the ingress and ``in_ready`` falls until a response
       leaves. The read then enters the queue, with the register value of that
       cycle, and the ingress resumes. Nothing is lost.
   * - A read response and a ready output frame, both waiting for the output
     - In the slot after a frame's last word the response goes first, and in
       any other slot the frame. At most one response goes between two ready
       frames, and a response leaves within 1,039 clk_root cycles of its read
       when none is queued ahead of it (Teak-CT Specification, section 12.6).
   * - A link timing out in the middle of a frame
     - The transmitter drops the rest of the frame and everything after it
       until the next reset, and sets its LINK_DOWN bit. The bank of the same
       link is closed late in every frame as soon as its group's counter
       starts, so the frame in progress keeps the words already written and
       reads zero after them.
   * - A LINK_DISABLE write in the middle of a frame
     - The transmitter finishes the frame in progress and drops or resumes
       from the next frame header. The deadline unit treats the link as down,
       or as up, from the cycle after the write.
   * - LINK_DISABLE cleared on a link that has timed out
     - The link stays down until the next reset.
   * - In releases 1.3 and 1.6, a header and the close of its column bank by
       COL_DEADLINE in the same clk_half cycle
     - The close takes effect first, and the header is checked against the
       advanced expected frame. The order of the two in the silent count is
       free, so the count ends as either order would leave it: 0 or 1 from a
       count of 0, and 1 or 2 from a count of 1 when the header is for the
       frame just closed (Teak-CT Specification, section 5.4).
   * - In releases 1.3 and 1.6, a header from a silent column link and the
       close at once of its half, at the same clk_half edge
     - The close takes effect first and the header is checked against the
       advanced expected frame, as frame E - 1. The link is no longer silent,
       and its next frame is timed by COL_DEADLINE.
   * - In releases 1.3 and 1.6, LINK_DISABLE set and later cleared on a
       silent column link
     - While the bit is set the bank is closed at once as for any disabled
       link, and the closes leave the silent count unchanged. A header that
       clears the count ends the silence whether the bit is set or not, and
       otherwise the link stays silent after the bit is cleared.
   * - In releases 1.3 and 1.6, a silent column link timing out
     - The link is down until the next reset, as in the other releases. Its
       LINK_SILENT bit still follows the silent count.
   * - A CHIP_POS write in the middle of a frame
     - Each of the splitter, the scheduler and the packer keeps the old value
       to the end of its current frame and takes the new one at its next frame
       start. One frame can therefore see the old position at one unit and the
       new one at another.
   * - A FRAME_NEXT write while a frame is open, while a header waits at any
       writer, or in the cycle in which any writer takes a header
     - The write is ignored and ERR_COUNT is incremented. A read in the same
       packet stream does not count as an open frame.
   * - A FRAME_NEXT write while no frame is open
     - Every writer, the scheduler and the packer take the written frame
       number in the same cycle.
   * - A credit pulse and a flit sent on the same link in the same cycle
     - Both are counted, and the credit count is unchanged.
   * - A credit pulse while the block is in reset
     - The pulse is ignored, and every credit count is zero when reset ends.
   * - A credit pulse or flit in the first cycle after reset ends
     - It is counted, or taken into the receive buffer, as in normal
       operation.
   * - A credit pulse while the block is idle
     - It is counted, because the credit counters run on the free clock.
   * - A word or flit arriving as the block enters idle
     - The block wakes, and the word or flit is written one edge after it
       arrives. Nothing is lost.
