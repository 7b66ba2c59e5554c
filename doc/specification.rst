Feijoa-CLE specification
========================

Feijoa-CLE is the connection lookup engine of one port of the 2x400G
SmartNIC. It takes 320-bit connection keys from the header parser on two
lookup channels, receive and transmit, and answers each with hit, a 15-bit
entry index and a responder flag for the context fetch. Both directions of
a connection map to one entry. Insert and delete commands maintain the
table, reading the full keys they need from the context store in DRAM.
Configuration and counters sit behind APB on their own clock. What you see
at the ports and registers is specified in *Feijoa-CLE interface*.

The block is one flat ASAP7 macro with sixteen ``fakeram_256x64`` SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Value
   * - ``clk``
     - 1.0 GHz at SS (0.63 V, 100 C) with OCV, hold also at FF, uncertainty 30 ps setup and 8 ps hold
   * - ``apb_clk``, scan shift
     - 200 MHz asynchronous to ``clk``, in shift both clocks at 100 MHz from one tester clock, in phase at the pins
   * - clock tree
     - at most 350 ps insertion and 80 ps skew, SRAM clock pins included
   * - lookup latency
     - at most 14 cycles for every bank without contention (design: 13)
   * - sustained lookup rate
     - at least 1.7 per cycle on uniform keys (design: at least 1.825)
   * - layers
     - signals on M1 to M7, M8 and M9 for the NIC's grid
   * - static IR drop
     - 3% per rail, each SRAM counted at 1.5 mW
   * - SLVT cells
     - at most 25%
   * - outline
     - rectangle, 1.2:1, 54% starting utilization, fixed at RTL freeze

Bank count
----------

Eight banks were planned and seven to nine accepted. The first synthesis
gave 51,261, 50,565 and 52,400 logic cells at 7, 8 and 9 banks (runs
synth-b7 to synth-b9), 5 to 9% above the estimate of 48,000, with nothing
cut or padded. ``BANKS`` stays at 8, the nearest.

Lookup pipeline
---------------

A lookup crosses the block from west to east through these registers.

.. list-table::
   :header-rows: 1
   :widths: 10 56 34

   * - Edge
     - Register
     - Placed
   * - 0
     - input register (accept)
     - west edge
   * - 1
     - normalized key, swap flag
     - west band
   * - 2
     - CRC-32C, key transport register
     - west band
   * - 3
     - bank, bucket, signature, key store write
     - west band
   * - 4
     - arbitration, request register
     - west of the macro rows
   * - 5
     - request transport register
     - foot of the bank's column
   * - 6
     - SRAM samples the address
     - bank
   * - 7
     - bank read register
     - bank channel
   * - 8
     - return transport, merged per lane
     - under the macro rows
   * - 9
     - lane bucket register, key store read register
     - back end, east
   * - 10
     - three 320:1 key bit selects, slot signature compares
     - back end
   * - 11
     - leaf, slot, hit and responder
     - back end
   * - 12
     - output register
     - east edge

The receiver samples the result at edge 13, one cycle inside the limit.
The two transport stages are there for distance, since the farthest bank
channel lies about 189 um east of the west edge and the north row about
80 um above the arbiter. Every bank uses both, so a near bank is no faster
than a far one. The SRAM's access time is 218 ps (240 ps with the 10%
derate), which leaves about 730 ps for the macro select and the wire to the
bank read register.

Stages 0 to 3 form a queue. A stage advances when the stage ahead is empty
or advancing, so no bubble is held behind a lookup that waits for its bank,
and each stage loads through one clock gate. The input register heads a
two-entry skid buffer, so ready is registered. From edge 4 on the pipeline
never stalls. A lookup that loses arbitration for n cycles is sampled at
edge 13 + n, and the lookups behind it follow the queue rule of
*Feijoa-CLE interface*, section Latency.

Rather than carry 320 bits around the macro rows, each lane writes its
normalized key once, at edge 3, into a key store at the back end. The key
reaches it through its own transport register at edge 2, because the west
band and the store are too far apart for one cycle. The 3-bit entry number
travels with the lookup, a 320-bit read register loads the selected entry at
edge 9, and the three key bits are registered at edge 10. A write happens
only while stage 3 is empty or granted, so the entries still to be read are
the lookup in stage 3 and at most five granted lookups between edges 4 and
8. The store therefore has six 320-bit entries, each behind its own clock
gate, and the two stores, each with its read register, hold 4,480 flops.

Arbitration and lookup rate
---------------------------

Each bank serves one access per cycle, and the command unit wins over
lookups. Two lanes asking for one bucket share the read. Otherwise the lane
that lost most recently wins.

With both lanes loaded every cycle, they meet on one bank with probability
1/``BANKS``, and one loses. The block serves 2 - 1/``BANKS`` lookups per
cycle: 1.857 at 7 banks, 1.875 at 8 and 1.889 at 9. A command takes two
bank cycles, at most one command per 40 cycles, which costs at most 0.05
lookups per cycle. The block therefore sustains at least 1.807 lookups per
cycle at 7 banks and 1.825 at 8, at least 0.107 above the target.

Command unit
------------

The command unit takes one command at a time. It normalizes and hashes the
key with its own copies of the lane's units, reads the bucket through the
arbiter, and reads the keys it needs over the context read port,
normalizing each. It keeps the keys of its last four inserts and uses them
in place of the context port, so a command can follow an insert on the same
bucket at once.

The longest command is an insert into a bucket with a free slot, which
reads three keys and searches a new tree. The edges below assume that
``ctx_req_ready`` stays 1 and that each read is answered L = 8 cycles after
it is accepted.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Edge
   * - command accepted
     - 0
   * - bucket read granted
     - 4
   * - bucket registered
     - 9
   * - context reads accepted
     - 12 to 14
   * - last response
     - 22
   * - last key normalized
     - 23
   * - last key in its slot register
     - 24
   * - tree search
     - 25 to 35
   * - completion and bucket write registered
     - 36
   * - ``cmd_done_valid`` sampled, bucket write granted
     - 37

``cmd_done_valid`` is sampled at most 29 + L = 37 cycles after acceptance,
2 cycles inside the interface's 39, and the next command is accepted at the
edge after it, so one command per 40 cycles is met with 2 cycles to spare.
A delete takes at most 32 cycles, an insert that ends with ``exists``, or
with ``full`` because all four slots are valid, 26, and one whose tree
search fails 37, like an inserted one.

After each core reset, and on a clear request, an init engine writes zero
to all 256 words of every macro in parallel, in 256 cycles. A clear first
lowers lookup and command ready, and starts writing only when the command
in progress has completed, no lane holds a lookup ahead of arbitration and
no bank access is in flight. Every lookup accepted before ready fell
therefore reads the old table.

Clocks
------

``clk`` enters at the southwest corner beside the spine tap. Before the
tree is built, every clock gate is split by location. Its registers are cut
into groups of at most 16 within 40 um (half perimeter), and each group
gets its own ICGx4 at its centre, on the gate's enable and test enable.
The registers on no gate get one BUFx6f for each such group in the same
way. The tree builder then builds a single tree from the pin over these
leaf cells, with LVT buffers up to BUFx16f, wires estimated on M5 and
routed on M4 to M7, and double spacing above the leaf nets. It builds
nothing below the leaf cells, so every register sits exactly one cell
below the tree. A net longer than 100 um in the tree gets a repeater.
``apb_clk`` gets a small tree of its own in the southeast.

Insertion delay is counted from the ``clk`` pin, at the input of the first
cell behind it. The driving cell that the SDC puts in front of every input
stands for the spine, so its delay belongs to the spine's budget.

The split gates replace the first plan, in which the builder balanced the
85 ICGx1 gates of the RTL, each in front of a whole register, against the
free branches. It then grew a subtree of up to three levels behind each
gate and delayed the free registers by five buffers to match, for 525 ps
of insertion and 146 ps of skew at SS (run grt-08). With the split gates
the routed block has 312 ps and 70 ps (run final-14).

One fakeram clock pin loads 25 fF, as much as 56 flops, and would arrive
late on a leaf net. The SRAM clock pins are therefore taken off the net
before the tree is built. Afterwards one BUFx12f at each bank's pins
carries their 50 fF and hangs on the nearest net that feeds leaf cells, so
the macros see the clock with the registers and at most 35 ps before or
after them.

The fakeram needs 50 ps of hold, 55 ps with the derate of its typical-only
view (the constraints raise its delays and its setup and hold times by 10%
in both modes), so with the 8 ps uncertainty the data from a bank register must reach
the macro 63 ps after its clock. The clock-to-output delay, the wire and
the early clock of the macro count toward this, and hold buffers in the
channel cover the rest. The macro clocks may arrive ahead of the bank
registers' by at most 80 ps less the measured register skew.

Resets and crossings
--------------------

Each reset pin passes through a two-flop synchronizer of plain flops on its
domain's clock, for assertion and release alike. No flop has an
asynchronous reset, because an asynchronously asserted reset would drop
handshakes in mid-cycle on untimed paths. In ``test_mode`` a multiplexer
after the synchronizer passes the pin through. Every handshake that leaves
the block is ANDed with the inverse of its domain's synchronized reset, and
every clock gate's enable is ORed with it, so registers behind a closed gate
still see the reset.

Clear and snapshot cross by a four-phase request and acknowledge, and init
busy and command busy cross to APB, each through a two-flop synchronizer.
A request is raised only while its busy bit reads 0 and stays high until
the APB side sees the acknowledge, so a clear requested while ``init_busy``
is 1 is ignored. ``init_busy`` reads the request, the synchronized
acknowledge and the synchronized core busy bit ORed, and the core's bit
resets to 1.

The counter holding registers cross without a synchronizer. They load at
the ``clk`` edge that raises the snapshot acknowledge, and read as 0 while
``snapshot_busy`` is 1, which lasts at least 15 ns after the load, until
the falling acknowledge has crossed back. Every crossing carries a
``set_max_delay`` of 1 ns without hold check, so the registers have long
settled before a read returns them.

Floorplan
---------

The macros take the north of the block in rows, and the pipeline runs
around them from the west edge to the east edge.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Region
     - Contents
   * - north
     - macro rows of 42 um, each bank a mirrored pair (MY then R0) facing an 8 um channel that holds its request and read registers and hold buffers
   * - west band
     - input registers, normalizers and CRC, receive north and transmit south, then the arbiter
   * - under the macro rows
     - return merge and key stores, then the lane back ends in the east
   * - south
     - command unit in the centre, APB in the southeast

.. list-table::
   :header-rows: 1

   * - ``BANKS``
     - Banks per row
     - Macro area (um2)
     - Rows (um)
   * - 7
     - 4 + 3
     - 9,831
     - 165.8 x 84
   * - 8
     - 4 + 4
     - 11,236
     - 165.8 x 84
   * - 9
     - 3 + 3 + 3
     - 12,640
     - 124.3 x 126

A ``fakeram_256x64`` is 16.72 x 42.0 um (702.2 um2). A bank with its
channel is 41.44 um wide, and a row of four banks 165.8 um. Rows with fewer
banks keep to the east, so the channels line up.

The outline is the synthesized cell area plus the macros at 54%
utilization, in a 1.2:1 rectangle. A row of four banks beside a west band
of 36 um needs a core at least 201.8 x 168.2 um, which at 54% holds
18,320 um2. After the macros at 8 banks this leaves about 7,100 um2 for
cells, and with fewer the rows would not fit. At 7 banks the same width
needs about 8,500 um2 of cells.

RTL freeze
----------

The RTL is frozen at commit 5c75c41. Its synthesis (run place-09) maps
51,478 cells of 8,059.6 um2, and with the sixteen macros (11,235.8 um2)
that is 19,295.5 um2. At 54% this needs 35,732 um2 of core, which at
1.2:1 is 207.07 x 172.56 um. On the 2.16 um grid of the rows and the
power straps the core is 207.36 x 172.80 um (1.200:1, 35,832 um2, 53.9%),
and with the 2.16 um margin the die is 211.68 x 177.12 um. This outline is
fixed in the flow (``CORE_WIDTH`` and ``CORE_HEIGHT``). The west band is
41.5 um wide, 5.5 um above the minimum, and the macros take 31% of the
core.

After freeze, an RTL change needs a reason from a report, a review or a
failing test, and is listed here with it. None has been made.

Macros have 1 um halos, and a soft blockage keeps logic out of each
channel's mouth. Signals are routed on M2 to M7 and cross the macros on M5
to M7.

The 660 lookup pins are given a stretch of about 163 um of the west edge
on M4 and M6, with ``clk`` and ``rst_n`` at its south end. The 52 result
pins lie on the east edge under the macro rows. The south edge holds, from
west to east, the test, command, context and APB pins, and the 694 command
and context pins are given 118.5 um on M5 and M7. In release 1.0 the pin placer
put each pin near its cells, so the groups use only part of their
stretches (about 47 um of the west edge and 45 um of the south edge,
listed in *Feijoa-CLE integration notes*, section Pins). Every later
release keeps those positions: the flow places each pin from a pin file
generated from release 1.0's abstract, so the block drops into the chip
in place of release 1.0.

Power
-----

M1 and M2 carry the rails, and a mesh on M5 and M6 covers the core and
straps the macros' M4 supply pins. Straps on M7, M8 and M9 reach the VDD
and VSS pins on M9, where the NIC's grid connects. The static drop at the
workload's power must stay within 3% on each rail (21 mV at 0.7 V), with
the sixteen SRAMs at 24 mW.

Port budgets
------------

A budget is the part of the cycle spent outside the block. What is left,
less the 30 ps setup uncertainty, is the time inside.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - Ports
     - Edge
     - Outside
     - Inside
   * - ``rx_req_*``, ``tx_req_*``
     - west
     - 400 ps in and out
     - 570 ps
   * - ``rx_res_*``, ``tx_res_*``
     - east
     - 500 ps out
     - 470 ps
   * - ``cmd_*``, ``ctx_*``
     - south
     - 450 ps in, 550 ps out
     - 520 ps in, 420 ps out
   * - ``apb_p*``
     - south
     - 40% of 5 ns
     - 2.97 ns
   * - ``scan_*``, ``test_mode``
     - south
     - 40% of the period
     - 570 ps, in ``shift`` 5.97 ns
   * - ``rst_n``, ``apb_rst_n``
     - west, south
     - asynchronous
     - 1 ns to the synchronizer

Inputs are driven by BUFx2_ASAP7_75t_R and outputs drive 10 fF. Budgets
count from the mean clock arrival at this block's registers at each corner
(``at_mean_arrival`` in the SDC, read again once the tree is built), so the
tree's insertion delay is a condition of integration.

Test and threshold voltages
---------------------------

Every functional flop is a scan flop, and clock gates take ``scan_en`` on
their test enable. Sixteen chains are stitched by location on ``clk``
and chain 16 on ``apb_clk``. The reset synchronizer flops stay off the
chains, and no chain ends on a synchronizer's first stage, where a value
can be metastable. The flow reorders each chain once the clock tree is
built, so that the flops of one leaf clock cell follow each other, which
keeps clock skew off all but the hops between leaves (``CHAIN_ORDER=leaf``;
release 1.0 kept the stitching order). In shift both clocks come from one
tester clock, in phase at the pins, and ``scan_en`` is timed against it
with the budget of the other test ports. Synthesis maps to RVT and
LVT, and SLVT is allowed on at most 25% of cells where timing needs it.

Verification
------------

The testbench checks every output against its own model of the table,
written from *Feijoa-CLE interface*. The SRAM is simulated by the project's
model, which replaces the word on a write where the platform's model ORs it
in. The eight runs, listed in *Feijoa-CLE testbench*, all pass. The
latency run measures 13 cycles on every bank, and the workload run sustains
1.875 lookups per cycle.
