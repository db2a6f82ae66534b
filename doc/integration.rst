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
``bf_valid`` change no earlier than the rising edge of ``bf_clk`` at its pin,
and the constraints leave the receiver 24 ns of each period (the output
delay of the ``func`` mode). The beamformer must meet its hold requirement
with its own insertion delay on ``bf_clk``. The exported latency and the
clock-to-output range at each corner are generated in section 5.2.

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
  up to 1,039 clk_root cycles and make this chip late at its row-mates. The
  last of eight outstanding reads is answered within 8,263 cycles.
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
LINK_TIMEOUT    1,028    at least 550 and the same on every chip, so that a steady backed-up array drops no frame
ROW_DEADLINE    256      at most 502, to keep full rate with a late source
COL_DEADLINE    1,400    above LINK_TIMEOUT + ROW_DEADLINE, below LINK_TIMEOUT + 534 (470 + RX_DEPTH)
IDLE_COUNT      256      any value, with 0 keeping the clocks running
==============  =======  =================================================================

4.3 Ingress flow control
~~~~~~~~~~~~~~~~~~~~~~~~

The channelizer must hold its words while ``in_ready`` is low. Apart from the
ninth read, ``in_ready`` falls for up to one link timeout when a neighbour
dies, because the splitter waits on that link until it is marked down, and
for several hundred cycles while the array settles to a common frame offset
afterwards.

4.4 Releases
~~~~~~~~~~~~

The releases are listed below with the ID that each reads. Releases 1.2 and
1.4 keep the RTL of release 1.1, so the three behave alike at every pin and
register, and the host tells the others apart by the ID register.

=======  ===========  ================================================================
Release  ID           Content
=======  ===========  ================================================================
1.1      0x5443_0100  frozen RTL, layout of run rx64-r11
1.2      0x5443_0100  RTL of release 1.1, physical closure of its layout
1.3      0x5443_0103  silent column source and the LINK_SILENT register, a functional
                      ECO on the released layout
1.4      0x5443_0100  RTL of release 1.2, clock tree with cloned leaf gates, new layout
1.3 on   0x5443_0103  release 1.3's change as a functional ECO on the release 1.4
1.4                   layout
1.5      0x5443_0105  RTL of release 1.4 with the read response slot, FRAME_NEXT, STATUS
                      bit 1, bf_clk gate and column hold limit repairs, new layout
1.6      0x5443_0106  release 1.3's change as a functional ECO on the release 1.5 layout
=======  ===========  ================================================================

In release 1.3 a column source that sends no frame is marked silent after
two frames, and from the third frame on it costs no output rate (Teak-CT
Specification, section 5.4). The host needs no write to end the state.

In releases 1.1, 1.2 and 1.4 the live column neighbours wait beyond
LINK_TIMEOUT for credit in every frame of a silent source, and a neighbour
may then mark a healthy link down. Release 1.3 leaves this wait only in a
frame closed at COL_DEADLINE after an earlier such frame of the same
observation. In releases 1.5 and 1.6 a live column writer instead drops the
frame it waits with once its neighbour has waited LINK_TIMEOUT - 32 cycles
for credit, so no healthy link goes down, and that frame of the live source
is zero-filled and flagged (Teak-CT Specification, section 5.3).

4.5 Changes for release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is a functional ECO on a routed layout: first on that of
release 1.2.1 (run rx64-r13, commit 7fb80b0), and now on that of release
1.4 (runs rx64-r15 and rx64-r16). The pins, the outline and the supply grid
are those of the layout below it, so the block drops into the same place in
the chip. The changes that the chip team sees are listed below.

====================  ==================================================================
Item                  Change
====================  ==================================================================
ID register (0x00)    reads 0x5443_0103 in place of 0x5443_0100
LINK_SILENT (0x0E)    new read-only register, bits [6:3] as in Teak-CT Ports and
                      Registers, section 3; unmapped in the earlier releases
Host software         tell the release by the ID, and read LINK_SILENT only on 0x5443_0103
                      and 0x5443_0106
Views                 every view of release 1.3 replaces that of the release below it
                      (``make eco1-views``); the LEF keeps its size and pins, and only its
                      obstruction shapes follow the changed cells and wires
Chip timing           time the block again with the release 1.3 Liberty and SPEF, and
                      take the ``bf_clk`` latency from the table below
====================  ==================================================================

The ``bf_clk`` latency and the ``bf`` output times of release 1.3 on the
release 1.4 layout are listed below, measured as in section 5.2. The
latency is up to 7 ps later than release 1.4's (section 5.2), because the
ECO held the clock tree, added its registers to two leaf nets only, and
routed its new wires beside clock wires. On release 1.2.1 the same change
was within 3 ps of that release (run rx64-r13).

.. begin generated: clock latency, release 1.3

============  ================  ================  ===============  ===============  ===========  ===============
Corner        Latency min (ns)  Latency max (ns)  Output min (ns)  Output max (ns)  Window (ns)  Over 24 ns (ns)
============  ================  ================  ===============  ===============  ===========  ===============
ss_100C_1v60  4.243             4.692             2.060            4.627            48.705       24.705
tt_025C_1v80  2.351             2.599             0.972            2.348            50.984       26.984
ff_n40C_1v95  1.550             1.713             0.622            1.522            51.810       27.810
============  ================  ================  ===============  ===============  ===========  ===============

The minimum came from ``bf_data[125]`` and the maximum from ``bf_data[97]``.

Generated by ``scripts/handoff_tables.py`` from ``make handoff-tables-eco1``
on the run ``rx64-r15`` at commit ``ca406f8`` (``6_final.odb``, sha256
2b5cd1a630a3), parasitics sign-off's extraction (ss_100C_1v60.spef,
tt_025C_1v80.spef, ff_n40C_1v95.spef).

.. end generated: clock latency, release 1.3

4.6 Changes for release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 keeps the RTL, the ID, the pins, the outline and the supply grid
of release 1.2.1, and lays the block out again with a clock tree of cloned
leaf gates. The changes that the chip team sees are listed below.

====================  ==================================================================
Item                  Change
====================  ==================================================================
Views                 every view of release 1.4 replaces that of release 1.2.1
                      (``make views``); cells, wires and obstructions change
Clock latency         the ``bf_clk`` latency of section 5.2 is 0.74 to 0.82 ns earlier at
                      ss and 0.25 to 0.27 ns earlier at ff; chip timing must use it
Power                 107.2 mW at full load against 96.6 mW, 35.1 mW of it in the clock
                      tree; idle power 3.5% of full load (section 8)
====================  ==================================================================

4.7 Changes for release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 is release 1.3's change as a functional ECO on the routed layout
of release 1.5 (run rx64-r27q on rx64-r27t). The pins, the outline and the
supply grid are those of release 1.5. The changes that the chip team sees
are listed below.

====================  ==================================================================
Item                  Change
====================  ==================================================================
ID register (0x00)    reads 0x5443_0106 in place of 0x5443_0105
LINK_SILENT (0x0E)    read-only register as in release 1.3
Views                 every view of release 1.6 replaces that of release 1.5
                      (``make eco1-views``); the LEF keeps its size and pins, and only its
                      obstruction shapes follow the changed cells and wires
Chip timing           time the block again with the release 1.6 Liberty and SPEF, and
                      take the ``bf_clk`` latency from the table below
====================  ==================================================================

The ``bf_clk`` latency and the ``bf`` output times of release 1.6, measured
as in section 5.2, are listed below. The latency is up to 5 ps later at ss
than release 1.5's (section 5.2): the ECO held the clock tree, added its
registers to leaf nets and routed its new wires beside clock wires, which
moves 291 clock sinks by more than 10 ps at ss (the clock-effect miss that
the README lists).

.. begin generated: clock latency, release 1.6

============  ================  ================  ===============  ===============  ===========  ===============
Corner        Latency min (ns)  Latency max (ns)  Output min (ns)  Output max (ns)  Window (ns)  Over 24 ns (ns)
============  ================  ================  ===============  ===============  ===========  ===============
ss_100C_1v60  4.235             4.683             2.097            5.102            48.230       24.230
tt_025C_1v80  2.346             2.594             1.010            2.584            50.748       26.748
ff_n40C_1v95  1.550             1.713             0.650            1.699            51.633       27.633
============  ================  ================  ===============  ===============  ===========  ===============

The minimum came from ``bf_data[114]`` and ``bf_data[95]`` and the maximum
from ``bf_valid``.

Generated by ``scripts/handoff_tables.py`` from ``make handoff-tables-eco1``
on the run ``rx64-r27q`` at commit ``9ad5316`` (``6_final.odb``, sha256
e2a6b36fc055), parasitics sign-off's extraction (ss_100C_1v60.spef,
tt_025C_1v80.spef, ff_n40C_1v95.spef).

.. end generated: clock latency, release 1.6

------------------
5. Hand-off views
------------------

5.1 Views
~~~~~~~~~

The views below are handed to the chip team. ``make views`` writes them from
the routed database of one flow folder (``VIEWS_FLOW``, by default
``build/flow``) into its ``handoff`` folder, and fails if any of them is
missing or empty. None of them is committed.

=================================  =============================================================
View                               Content
=================================  =============================================================
``teak_ct.gds``                    layout of ``teak_ct`` with the SRAM macros
``teak_ct.lef``                    abstract with pins and obstructions
``teak_ct_CORNER.lib``             timing model of the ``func`` mode at ss_100C_1v60,
                                   tt_025C_1v80 and ff_n40C_1v95
``teak_ct.v``                      netlist after scan insertion and routing, without supply pins
                                   and physical-only cells
``teak_ct.pg.v``                   the same netlist with supply pins, taps, decaps and fillers
``teak_ct_CORNER.spef``            extracted parasitics at each of the three corners
``sdc/teak_ct_MODE.sdc``           ``func`` and ``shift`` constraints as written
``sdc/teak_ct_MODE_CORNER.sdc``    the same constraints as the timer holds them at one corner
``manifest.sha256``                checksum of every view
=================================  =============================================================

The abstract comes from OpenROAD's ``write_abstract_lef``. Its signal pins lie
on met2 and met3 at the die edge. The supply pins ``vccd1`` and ``vssd1`` are
the horizontal met5 straps only, and the met4 straps are obstructions. The
obstructions cover li1, met1 to met5 and the wells, with met5 as one rectangle
over the core, so nothing can be routed over the block.

Each timing model is written in an OpenROAD session of its own, with only
that corner's cell Liberty, the SRAM's typical view and that corner's
parasitics loaded, because a session with several corners gives the fast
model the slow clock-to-output. The models are written from a run-time copy of
the ``func`` constraints without ``set_driving_cell``, which would otherwise
add the input driver's delay to every arc. In the models the arcs of the
``bf_clk`` pin refer to ``bf_clk`` itself and not to ``clk_root``, so the chip
must define ``bf_clk`` as a clock generated from ``clk_root`` and take its
latency from section 5.2.

The parasitics are extracted by OpenRCX with the kit's extraction rules and
the via resistances of its technology LEF, both at their maximum for
ss_100C_1v60, nominal for tt_025C_1v80 and minimum for ff_n40C_1v95. The flow
platform has one set of rules only, and the flow extracts its ``6_final.spef``
once with them. The checks and tables of sections 5.2 to 5.4 read sign-off's
own extraction instead, one SPEF a corner, so that their figures agree with
the sign-off.

The constraints as written source the sign-off tool's port budget procedures,
which reference the port delays to the register nearest the mean clock arrival
once ``clock_tree_built`` is set. That register can differ between corners,
and by about 0.03 ns in port slack. The resolved copies are written back by
``write_sdc`` in a session of one corner, as sign-off reads the constraints,
after those procedures have chosen their reference pins, and they need no
other file.

Timing at the SRAM pins rests on the macro's typical-only Liberty, so the
slacks of the SRAM paths in these views are estimates.

5.2 bf_clk latency and bf outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latency of ``bf_clk`` from the ``clk_root`` pin, and the clock-to-output
time of ``bf_data`` and ``bf_valid`` against the rising edge of ``bf_clk`` at
its pin, are listed below for the routed layout, each corner in its own
session. The latency includes the ``sky130_fd_sc_hd__buf_4`` that the SDC puts
at ``clk_root`` as its driver. The output times pair the earliest output with
the latest ``bf_clk`` edge and the latest output with the earliest edge, and
every output carries the SDC's 10 fF load. The window is the ``bf_clk`` period
of 53.332 ns less the latest output, and the last column is what it leaves
beyond the receiver's 24 ns (the output delay of the ``func`` constraints),
before the 1.6 ns of setup uncertainty. A negative minimum output time would
mean that an output changes before the ``bf_clk`` edge reaches its pin.

.. begin generated: clock latency

============  ================  ================  ===============  ===============  ===========  ===============
Corner        Latency min (ns)  Latency max (ns)  Output min (ns)  Output max (ns)  Window (ns)  Over 24 ns (ns)
============  ================  ================  ===============  ===============  ===========  ===============
ss_100C_1v60  4.230             4.678             2.102            5.097            48.235       24.235
tt_025C_1v80  2.344             2.591             1.012            2.581            50.751       26.751
ff_n40C_1v95  1.548             1.711             0.651            1.696            51.636       27.636
============  ================  ================  ===============  ===============  ===========  ===============

The minimum came from ``bf_data[114]`` and ``bf_data[95]`` and the maximum
from ``bf_valid``.

Generated by ``scripts/handoff_tables.py`` from ``make handoff-tables`` on the
run ``rx64-r27t`` at commit ``900d6b9`` (``6_final.odb``, sha256
7c0416701f06), parasitics sign-off's extraction (ss_100C_1v60.spef,
tt_025C_1v80.spef, ff_n40C_1v95.spef).

.. end generated: clock latency

5.3 Clock crossings
~~~~~~~~~~~~~~~~~~~

Every ordered pair of functional clocks is listed below, pairs of one clock
included, with the number of endpoints it times and its worst slacks in ns.
Unconstrained endpoints are those that a launching clock reaches without a
timed path, and the check fails on any of them.

.. begin generated: crossings

===========  ===========  =====  =============  =============  ============  ============
Launch       Capture      Paths  Unconstrained  Setup ss (ns)  Hold ss (ns)  Hold ff (ns)
===========  ===========  =====  =============  =============  ============  ============
clk_root     clk_root     21842  0              5.891          0.283         0.025
clk_root     clk_half     1246   0              2.203          1.960         0.634
clk_root     clk_quarter  160    0              1.061          2.361         0.824
clk_root     bf_clk       0      0              -              -             -
clk_half     clk_root     1447   0              3.162          0.528         0.120
clk_half     clk_half     3526   0              15.991         0.364         0.094
clk_half     clk_quarter  159    0              16.904         1.789         0.571
clk_half     bf_clk       0      0              -              -             -
clk_quarter  clk_root     16     0              3.931          1.905         0.526
clk_quarter  clk_half     0      0              -              -             -
clk_quarter  clk_quarter  129    0              48.373         0.766         0.187
clk_quarter  bf_clk       129    0              22.672         2.089         0.615
bf_clk       clk_root     0      0              -              -             -
bf_clk       clk_half     0      0              -              -             -
bf_clk       clk_quarter  0      0              -              -             -
bf_clk       bf_clk       0      0              -              -             -
===========  ===========  =====  =============  =============  ============  ============

On this run the check passed.

Generated by ``scripts/handoff_tables.py`` from ``make check-crossings`` on
the run ``rx64-r27t`` at commit ``900d6b9`` (``6_final.odb``, sha256
7c0416701f06), parasitics sign-off's extraction (ss_100C_1v60.spef,
ff_n40C_1v95.spef).

.. end generated: crossings

5.4 Idle power
~~~~~~~~~~~~~~

Standard-cell power at tt_025C_1v80 in the full-load and idle windows of the
"workload" run is listed below, without the SRAMs. The free branch is
everything below the free root gate ``u_clocks/u_gate_free`` down to the
first register or clock gate, and it keeps running in idle. The limit for idle
power is 15% of full load.

.. begin generated: idle power

==========================  =====  ==============  =========
Part                        Cells  Full load (mW)  Idle (mW)
==========================  =====  ==============  =========
clock tree, free branch     259    2.568           2.315
clock tree, gated branches  4551   28.930          0.085
registers, free branch      30     0.135           0.090
registers, gated branches   11643  7.335           0.221
logic                       24809  42.775          0.039
standard cells              41292  81.744          2.750
==========================  =====  ==============  =========

Idle power is 3.4% of full load, so the check passed. The free branch takes
2.405 mW of the 2.750 mW in idle. 99.6% of the flops sit behind clock gates
(``make check-gating`` on ``3_place.odb``).

Activity comes from the workload run of teak_ct_tb at RTL, in Verilator. Only
the 1,741 of 154,420 pins that keep their RTL names take it from the
simulation, and the timer propagates it to the rest, so every figure is an
estimate (est.).

Generated by ``scripts/handoff_tables.py`` from ``make check-idle-power`` on
the run ``rx64-r27t`` at commit ``900d6b9`` (``6_final.odb``, sha256
7c0416701f06), parasitics sign-off's extraction (tt_025C_1v80.spef), clocks
propagated.

.. end generated: idle power

----------------
6. Pins by edge
----------------

The signal pins are listed below by port and die edge. The span runs along
the edge, over the pin centres, from the die origin at the south-west
corner.

.. begin generated: pins

======================  =====  ==================  =====  ====
Port                    Edge   Span (um)           Layer  Pins
======================  =====  ==================  =====  ====
``scan_in[7:0]``        west   532.10 to 1289.62   met3   8
``scan_out[7:0]``       west   602.82 to 1424.26   met3   8
``test_mode``           west   715.70              met3   1
``rst_n``               west   746.98              met3   1
``in_data[31:0]``       west   927.86 to 1024.42   met3   32
``in_valid``            west   959.14              met3   1
``scan_clk``            west   972.74              met3   1
``clk_root``            west   974.10              met3   1
``in_ready``            west   1004.02             met3   1
``scan_en``             west   1421.54             met3   1
``row_tx_data[47:0]``   north  816.27 to 2280.91   met2   48
``row_rx_data[47:0]``   north  916.55 to 2264.35   met2   48
``row_rx_valid[2:0]``   north  1048.11 to 2265.27  met2   3
``row_rx_credit[2:0]``  north  1049.03 to 2282.75  met2   3
``row_tx_valid[2:0]``   north  1049.95 to 2281.83  met2   3
``row_tx_credit[2:0]``  north  1187.95 to 2266.19  met2   3
``col_rx_data[47:0]``   east   688.50 to 1150.90   met3   48
``col_rx_credit[2:0]``  east   689.86 to 1152.26   met3   3
``col_rx_valid[2:0]``   east   700.74 to 1146.82   met3   3
``col_tx_credit[2:0]``  east   805.46 to 1135.94   met3   3
``col_tx_valid[2:0]``   east   806.82 to 1213.46   met3   3
``col_tx_data[47:0]``   east   808.18 to 1305.94   met3   48
``bf_data[127:0]``      south  960.71 to 2226.63   met2   128
``bf_valid``            south  1162.19             met2   1
``bf_clk``              south  1231.19             met2   1
======================  =====  ==================  =====  ====

The supply pins are the straps below, each a pin shape of its net.

=========  =====  ==========  ==========  ======
Net        Layer  Direction   Width (um)  Straps
=========  =====  ==========  ==========  ======
``vccd1``  met5   horizontal  1.600       72
``vssd1``  met5   horizontal  1.600       72
=========  =====  ==========  ==========  ======

Generated by ``scripts/handoff_tables.py`` from ``make handoff-tables`` on the
run ``rx64-r27t`` at commit ``900d6b9`` (``6_final.odb``, sha256
7c0416701f06).

.. end generated: pins

---------
7. Power
---------

The block has one supply, ``vccd1`` at 1.8 V, with ``vssd1`` as its ground.
Every standard cell and the eight SRAMs sit on it, and there is no other
domain. The grid is listed below.

=========  ============  ==========  ==========  =====================================
Layer      Direction     Width (um)  Pitch (um)  Use
=========  ============  ==========  ==========  =====================================
met1       horizontal    0.48        cell rows   rails of the standard-cell rows
met4       vertical      1.60        27.14       straps, 13.57 um from the core edge
met5       horizontal    1.60        27.20       straps and pins, 13.60 um from the core edge
=========  ============  ==========  ==========  =====================================

Vias join met1 to met4 and met4 to met5 wherever the straps cross. The met5
straps run on over each SRAM and drop through met4-met5 vias onto the
macro's met4 ring, which is its only supply pin, with a 2 um halo around the
macro. The chip connects its supply to the met5 pins.

The static IR drop must be at most 2% on each rail (36 mV at 1.8 V), with
4 mW taken for each SRAM (est.). The drop measured by sign-off is given
below.

.. begin generated: ir drop

=========  ========  =========  =====================================================  ======
Net        Drop (%)  Drop (mV)  Worst point (um)                                       Result
=========  ========  =========  =====================================================  ======
``vccd1``  0.030     0.546      ``u_col_bank0/u_sram`` (361.79, 322.73)                pass
``vssd1``  0.026     0.468      ``u_row_rx2/clk_gated_line40_27738`` (767.74, 962.88)  pass
=========  ========  =========  =====================================================  ======

Sign-off describes its analysis as "static, with ideal supplies: vccd1 over
its 72 pin shapes on met5; vssd1 over its 72 pin shapes on met5".

Generated by ``scripts/handoff_tables.py`` from the sign-off report on the run
``rx64-r27t`` at commit ``900d6b9`` (sign-off version 1.6d, ``6_final.odb``,
sha256 7c0416701f06).

.. end generated: ir drop

------------------
8. Modes and scan
------------------

8.1 Modes
~~~~~~~~~

The block has two modes, each with its own constraints. In the ``func``
mode ``test_mode`` and ``scan_en`` are held at 0 and the block runs on
``clk_root`` at 75 MHz. In the ``shift`` mode the root clock multiplexer
passes ``scan_clk`` instead, and ``scan_en`` opens every clock gate through
its test enable, so ``scan_clk`` reaches every register and leaves on
``bf_clk``.

=============  ===========  =========  ====================  ===============
Mode           test_mode    scan_en    Clock                 clk_root
=============  ===========  =========  ====================  ===============
func           0            0          clk_root, 75 MHz      running
shift          1            1          scan_clk, 25 MHz      held low
=============  ===========  =========  ====================  ===============

To enter shift, the tester holds ``clk_root`` low, sets ``test_mode`` and
``scan_en`` to 1 and then runs ``scan_clk`` with a period of at least
40 ns. Each chain moves one bit per ``scan_clk`` cycle. The shift
constraints give the tester 12 ns outside the block on ``scan_in``,
``scan_out`` and every functional port, counted from the mean clock arrival
at the registers, and time ``bf_clk`` as data. The design has full scan and
synchronous reset. ``rst_n`` is bounded from its pin in this mode too.

8.2 Scan chains
~~~~~~~~~~~~~~~

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, and their
lengths on the layout are listed below. The flow replaces the flops and
stitches the chains. A chain never crosses from one clock tree to another,
so no lockup latch is needed, and no chain ends on the first stage of a
synchronizer. The divide counter and the gate enable registers are ordinary
``clk_root`` registers and are on the chains.

.. begin generated: scan chains

=====  ==============  ===============  =====
Chain  Input           Output           Flops
=====  ==============  ===============  =====
0      ``scan_in[0]``  ``scan_out[0]``  312
1      ``scan_in[1]``  ``scan_out[1]``  1,938
2      ``scan_in[2]``  ``scan_out[2]``  1,938
3      ``scan_in[3]``  ``scan_out[3]``  1,938
4      ``scan_in[4]``  ``scan_out[4]``  1,938
5      ``scan_in[5]``  ``scan_out[5]``  1,934
6      ``scan_in[6]``  ``scan_out[6]``  1,533
7      ``scan_in[7]``  ``scan_out[7]``  130
=====  ==============  ===============  =====

The chains hold all 11,661 scan flops. The spare flops are on no chain.

Generated by ``scripts/handoff_tables.py`` from ``make handoff-tables`` on the
run ``rx64-r27t`` at commit ``900d6b9`` (``6_final.odb``, sha256
7c0416701f06).

.. end generated: scan chains

---------------
9. Spare cells
---------------

Twelve groups of spare cells are placed after global placement, six in the
centre band between the banks and three in each side channel, for metal-only
changes. Every group holds the cells below.

* two ``nand2_2``, two ``nor2_2`` and two ``inv_2``
* one each of ``buf_4``, ``mux2_2``, ``a21oi_2`` and ``o21ai_2``
* one ``dfxtp_1``
* one ``conb_1`` tie cell, ``spareN_tie``

Every input of a group is tied low by the ``LO`` output of its tie cell on
the net ``spareN_low``, and no output is connected. The gates, the tie cells
and the ``spareN_low`` nets are do-not-touch, so no repair removes or resizes
them. The flop is not, because a do-not-touch flop stops the clock tree
builder. Its clock is tied low like its other inputs, and it is on no scan
chain. The groups are listed below with the lower-left corner of each.

.. begin generated: spare cells

===========  =======  =======  =================================================================================
Group        x (um)   y (um)   Cells
===========  =======  =======  =================================================================================
``spare0``   500.94   799.68   nand2_2 x2, nor2_2 x2, inv_2 x2, buf_4, mux2_2, a21oi_2, o21ai_2, dfxtp_1, conb_1
``spare1``   499.56   1156.00  nand2_2 x2, nor2_2 x2, inv_2 x2, buf_4, mux2_2, a21oi_2, o21ai_2, dfxtp_1, conb_1
``spare2``   499.56   1906.72  nand2_2 x2, nor2_2 x2, inv_2 x2, buf_4, mux2_2, a21oi_2, o21ai_2, dfxtp_1, conb_1
``spare3``   498.64   62.56    nand2_2 x2, nor2_2 x2, inv_2 x2, buf_4, mux2_2, a21oi_2, o21ai_2, dfxtp_1, conb_1
``spare4``   1471.54  796.96   nand2_2 x2, nor2_2 x2, inv_2 x2, buf_4, mux2_2, a21oi_2, o21ai_2, dfxtp_1, conb_1
``spare5``   1478.90  1156.00  nand2_2 x2, nor2_2 x2, inv_2 x2, buf_4, mux2_2, a21oi_2, o21ai_2, dfxtp_1, conb_1
``spare6``   1477.52  1906.72  nand2_2 x2, nor2_2 x2, inv_2 x2, buf_4, mux2_2, a21oi_2, o21ai_2, dfxtp_1, conb_1
``spare7``   1479.82  59.84    nand2_2 x2, nor2_2 x2, inv_2 x2, buf_4, mux2_2, a21oi_2, o21ai_2, dfxtp_1, conb_1
``spare8``   2454.56  799.68   nand2_2 x2, nor2_2 x2, inv_2 x2, buf_4, mux2_2, a21oi_2, o21ai_2, dfxtp_1, conb_1
``spare9``   2455.48  1156.00  nand2_2 x2, nor2_2 x2, inv_2 x2, buf_4, mux2_2, a21oi_2, o21ai_2, dfxtp_1, conb_1
``spare10``  2457.32  1906.72  nand2_2 x2, nor2_2 x2, inv_2 x2, buf_4, mux2_2, a21oi_2, o21ai_2, dfxtp_1, conb_1
``spare11``  2455.48  62.56    nand2_2 x2, nor2_2 x2, inv_2 x2, buf_4, mux2_2, a21oi_2, o21ai_2, dfxtp_1, conb_1
===========  =======  =======  =================================================================================

Generated by ``scripts/handoff_tables.py`` from ``make handoff-tables`` on the
run ``rx64-r27t`` at commit ``900d6b9`` (``6_final.odb``, sha256
7c0416701f06).

.. end generated: spare cells

To use a spare cell in a metal-only change, take a group near the logic to
be changed, cut the inputs that are needed from ``spareN_low`` and route
them and the output to the new nets in metal. The inputs left unused stay
on ``spareN_low``. The ``HI`` output of the tie cell is open and can serve as
a tie to 1. A spare flop that is used must be joined to a leaf of the clock
tree, and it then adds to that leaf's load and skew, so the change must be
timed again.

------------
10. Status
------------

The status of every target, with the run behind each figure, is kept in
the README's target table, and the open items in ``signoff/pending``. The
tables of sections 5, 6, 8 and 9 are generated from run rx64-r14e (release
1.4), whose run name and commit they give, on sign-off's per-corner
extraction, and the IR drop table from its sign-off. The release 1.3 table
of section 4.5 is generated from run rx64-r13 in the same way.
