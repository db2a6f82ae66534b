.. ===========================================================================
.. integration.rst  Rules for placing teak_ct in the chip and array
.. ===========================================================================

==========================
Teak-CT Integration Notes
==========================

-------------------------
1. The block in the array
-------------------------

Teak-CT sits between the chip's channelizer, which drives the local ingress,
and its beamformer, which takes ``bf_data`` on ``bf_clk``. Its six links go to
the other chips of its row and column through link adapters at the die edge.
Each adapter holds one register stage in each direction, because the link
budgets of 7.3 ns at both ends do not fit in one clk_root period. The
neighbours' credit pools are sized to the specification's credit return
limit of 12 clk_root cycles.

The links of chip (r, c) are wired as listed below. A link's transmit bits on
one chip go to the receive bits of the same link on the neighbour, and the
neighbour's credit output comes back to the transmit credit input.

=============  ==================================  =====================
Link           Neighbour chip                      Neighbour's link
=============  ==================================  =====================
row link k     (r, (c + k + 1) mod 4)              row link 2 - k
column link k  ((r + k + 1) mod 4, c)              column link 2 - k
=============  ==================================  =====================

For example, ``row_tx_data[15:0]`` of chip (1, 2) drives
``row_rx_data[47:32]`` of chip (1, 3), and ``row_rx_credit[2]`` of chip
(1, 3) drives ``row_tx_credit[0]`` of chip (1, 2).

---------
2. Reset
---------

The array is reset as a whole, and the following rules apply.

* All sixteen chips are reset together. A reset of one chip, alone or with
  its neighbours, corrupts the credits of the links to the chips outside the
  reset and is not supported (Teak-CT Design Review, case S1).
* The sixteen ``rst_n`` pins must be low together for at least 3 clk_root
  cycles (40 ns), with clk_root running on every chip.
* The releases of all sixteen ``rst_n`` pins must lie within 48 clk_root
  cycles of each other. A wider skew loses initial credits (Teak-CT
  Specification, section 12.4).
* ``test_mode`` and ``scan_en`` are held at 0 in functional operation.

A link that has timed out stays down until the next array reset. After reset
every register holds its reset value and every chip expects frame 0.

-------------------------------
3. Clocks and the beamformer
-------------------------------

``clk_root`` enters on the west edge at 75 MHz, and ``scan_clk`` enters beside
it at 25 MHz for scan shift. clk_half and clk_quarter are made on the block.

``bf_clk`` is clk_quarter forwarded from its own root gate, high for 6.67 ns
of each 53.332 ns period. Its behaviour is listed below.

====================  ===========================================================
State                 ``bf_clk``
====================  ===========================================================
running               runs, and ``bf_valid`` marks each word
idle                  keeps running with ``bf_valid`` low
reset                 held low, within five clk_root cycles of ``rst_n`` falling
after reset           restarts with the first clk_quarter edge out of reset
shift mode            follows scan_clk
====================  ===========================================================

The period of ``bf_clk`` never falls below 53.332 ns. ``bf_data`` and
``bf_valid`` settle within 24 ns of the rising edge of ``bf_clk`` at its pin
and change no earlier than that edge. The beamformer must therefore meet its
hold requirement with its own insertion delay on ``bf_clk``.

The exported clock latency, from the ``clk_root`` pin to the ``bf_clk`` pin,
is listed below. It is measured on the routed layout.

============  ===================  ===================
Corner        Minimum (ns)         Maximum (ns)
============  ===================  ===================
ss_100C_1v60  to be measured       to be measured
ff_n40C_1v95  to be measured       to be measured
============  ===================  ===================

------------------
4. Host rules
------------------

4.1 Configuration and frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host configures each chip through configuration packets on its local
ingress. The registers are described in Teak-CT Ports and Registers,
section 3.

* CHIP_POS is written after every reset, before the first frame.
* The frames of one observation carry consecutive numbers, the same on every
  chip, and the sixteen chips start each frame within ROW_DEADLINE of each
  other.
* Before an observation whose frame numbers do not continue those of the
  previous one, FRAME_NEXT is written on every chip while the array is
  quiet, and read back on every chip before the first frame is sent. A write
  made while a frame is open is ignored and counted in ERR_COUNT.
* At most eight configuration reads are outstanding on a chip. A read is
  outstanding until its response has left on ``bf_data``. A ninth read holds
  ``in_ready`` low until a response leaves, which can stall the ingress for
  about 1,550 clk_root cycles and make this chip late at its row-mates.
* To take a chip out of the array, the host sets the LINK_DISABLE bits of the
  links to it on each of its six neighbours. The links then count as down, and
  no frame waits for that chip.

4.2 Link timeout and deadlines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The settings below must hold together. They are derived in the Teak-CT
Specification, section 12.5.

==============  =======  =================================================================
Register        Default  Rule
==============  =======  =================================================================
LINK_TIMEOUT    1,028    at least 256, to outlast the wait for initial credits after reset
ROW_DEADLINE    256      at most 514, to keep full rate with a late source
COL_DEADLINE    1,400    above LINK_TIMEOUT + ROW_DEADLINE, below LINK_TIMEOUT + 514
IDLE_COUNT      256      any value, with 0 keeping the clocks running
==============  =======  =================================================================

4.3 Ingress flow control
~~~~~~~~~~~~~~~~~~~~~~~~

The channelizer must hold its words while ``in_ready`` is low. Apart from the
ninth read, ``in_ready`` falls for up to one link timeout when a neighbour
dies, because the splitter waits on that link until it is marked down, and
for several hundred cycles while the array settles to a common frame offset
afterwards.

------------------
5. Hand-off views
------------------

The views below are handed to the chip team. They are to be built by the
project's Makefile from the routed database, and none of them is committed.
The routed run is not finished yet, so today only the SDC files, the crossing
table (``make check-crossings``, on the placed database with ideal clocks) and
the idle-power report (``make check-idle-power``) exist.

======================  ==============================================================
View                    Content
======================  ==============================================================
GDS                     layout of ``teak_ct`` with the SRAM macros
LEF                     abstract with pins, blockages and the met1 to met5 obstructions
Liberty                 timing model at ss_100C_1v60 and ff_n40C_1v95
netlist                 Verilog netlist after scan insertion and routing
SPEF                    extracted parasitics of the routed layout
SDC                     ``func`` and ``shift`` constraints
crossing table          every functional clock pair with its path count and worst slack
idle-power report       standard-cell power at full load and idle, from the "workload" run
clock latency           the exported latency of section 3
======================  ==============================================================

Timing at the SRAM pins rests on the macro's typical-only Liberty, so the
slacks of the SRAM paths in these views are estimates.

-----------
6. Status
-----------

No routed layout exists at this revision, and the block is not signed off.
On the placed database the idle standard-cell power is 5.2% of full load (an
estimate from RTL activity), and no crossing is unconstrained. The exported
clock latency must be measured on the routed layout; the clock-tree trial
gave a bf_clk latency of 5.7 to 6.3 ns at ss and 2.2 to 2.4 ns at ff from the
clk_root pin, with placement parasitics and an insertion delay over the
specification's limit, so those figures will change.
