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
once with them. The checks and tables of sections 5.2 to 5.4 read that file,
as the flow's own checks do.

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
ss_100C_1v60  4.393             4.856             0.340            2.400            50.932       26.932
tt_025C_1v80  2.495             2.758             0.142            1.336            51.996       27.996
ff_n40C_1v95  1.704             1.883             0.071            0.925            52.407       28.407
============  ================  ================  ===============  ===============  ===========  ===============

The minimum came from ``bf_data[31]`` and the maximum from ``bf_data[97]``.

Generated by ``scripts/handoff_tables.py`` from ``make handoff-tables`` on the
run ``flow_full4`` (``6_final.odb``, sha256 242129892ec2), parasitics
``6_final.spef``.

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
clk_root     clk_root     19743  0              5.596          0.110         -0.075
clk_root     clk_half     995    0              1.460          2.390         0.754
clk_root     clk_quarter  131    0              1.553          1.971         0.724
clk_root     bf_clk       0      0              -              -             -
clk_half     clk_root     1209   0              3.748          0.746         0.191
clk_half     clk_half     3250   0              15.010         0.214         0.009
clk_half     clk_quarter  130    0              16.992         2.594         0.805
clk_half     bf_clk       0      0              -              -             -
clk_quarter  clk_root     14     0              3.853          2.010         0.783
clk_quarter  clk_half     0      0              -              -             -
clk_quarter  clk_quarter  128    0              49.551         0.616         0.117
clk_quarter  bf_clk       129    0              25.384         0.342         0.041
bf_clk       clk_root     0      0              -              -             -
bf_clk       clk_half     0      0              -              -             -
bf_clk       clk_quarter  0      0              -              -             -
bf_clk       bf_clk       0      0              -              -             -
===========  ===========  =====  =============  =============  ============  ============

On this run the check failed with 1 miss, on these crossings:

* clk_root to clk_root: ff hold slack -0.075 ns

Generated by ``scripts/handoff_tables.py`` from ``make check-crossings`` on
the run ``flow_full4`` (``6_final.odb``, sha256 242129892ec2), parasitics
extracted (SPEF).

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
clock tree, free branch     846    10.904          10.593
clock tree, gated branches  2160   10.929          0.073
registers, free branch      291    1.651           0.869
registers, gated branches   11316  6.376           0.000
logic, free branch          3      0.000           0.000
logic                       23290  33.921          0.006
standard cells              37906  63.781          11.541
==========================  =====  ==============  =========

Idle power is 18.1% of full load, so the check failed with 1 miss. The free
branch takes 11.462 mW of the 11.541 mW in idle. 97.5% of the flops sit behind
clock gates (``make check-gating`` on ``3_place.odb``).

Activity comes from the workload run of teak_ct_tb at RTL, in Verilator. Only
the 1,689 of 139,572 pins that keep their RTL names take it from the
simulation, and the timer propagates it to the rest, so every figure is an
estimate (est.).

Generated by ``scripts/handoff_tables.py`` from ``make check-idle-power`` on
the run ``flow_full4`` (``6_final.odb``, sha256 242129892ec2), parasitics
spef, clocks propagated.

.. end generated: idle power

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
