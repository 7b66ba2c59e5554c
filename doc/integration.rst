Feijoa-CLE integration notes
============================

Feijoa-CLE is delivered as one flat hard macro with a rectangular 1.2:1
outline. The die is 211.68 x 177.12 um around a core of 207.36 x
172.80 um, fixed at RTL freeze. You place
the block with the header parser abutting its west edge, the context fetch
east of it across a channel, and the command and context interfaces and APB
to the south. The clock enters at the southwest corner from the spine tap.
The ports and registers are specified in *Feijoa-CLE interface*, and the
design in *Feijoa-CLE specification*.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 22 44 12

   * - Edge
     - Group
     - Ports
     - Pins
   * - west, 2 to 8 um from the southwest corner
     - core clock and reset
     - ``clk``, ``rst_n``
     - 2
   * - west, from 10 um to mid-height
     - transmit lookup
     - ``tx_req_valid``, ``tx_req_ready``, ``tx_req_key[319:0]``, ``tx_req_tag[7:0]``
     - 330
   * - west, upper half
     - receive lookup
     - ``rx_req_*``, as transmit
     - 330
   * - east, under the macro rows
     - lookup results, receive above transmit
     - ``rx_res_valid``, ``rx_res_hit``, ``rx_res_responder``, ``rx_res_index[14:0]``, ``rx_res_tag[7:0]``, and ``tx_res_*`` as receive
     - 52
   * - south, 4 um to 16% of the width
     - test
     - ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - 36
   * - south, 20 to 48%
     - commands
     - ``cmd_*``
     - 341
   * - south, 50 to 78%
     - context read
     - ``ctx_*``
     - 353
   * - south, 82% to the east end
     - APB
     - ``apb_clk``, ``apb_rst_n``, ``apb_p*``
     - 83
   * - top, M9
     - supply
     - ``VDD``, ``VSS``
     -

The north edge has no pins. Pins lie on M4 and M6 on the west and east
edges and on M5 and M7 on the south edge, and their exact positions are in
the LEF abstract. The port budgets are given in *Feijoa-CLE specification*, section
Port budgets. Each input is timed with a BUFx2_ASAP7_75t_R driver and each
output with a 10 fF load, so a stronger driver or a larger load must be
checked at the top level.

Clocks and latency
------------------

``clk`` runs at 1.0 GHz. The block's clock tree takes at most 350 ps from
the ``clk`` pin to the registers, with at most 80 ps of skew.

The port budgets count from the mean clock arrival at this block's port
registers, not from the ``clk`` pin. They hold only if the registers of the
parser, the context fetch, the command source and the context store are
balanced to that arrival, so that they see each clock edge when this
block's registers do. Balancing the neighbours to this tap with the tree's
insertion delay at each corner is a condition of integration. On the routed
block (run final-14, extracted), the registers see the clock from the pin
after these delays:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers (ps)
     - SRAM clock pins (ps)
     - Skew (ps)
   * - SS
     - 241.6 to 312.0
     - 282.6 to 295.5
     - 70.4
   * - TT
     - 183.3 to 246.3
     - 216.7 to 230.4
     - 63.0
   * - FF
     - 151.1 to 211.2
     - 180.2 to 194.5
     - 60.1

The timing views of the hand-off (``make views``) are written from the same
database and SPEF.

``apb_clk`` runs at 200 MHz, asynchronous to ``clk`` and in any phase. Its
budgets count the same way from the mean arrival at the APB registers. In
scan shift both clocks run at 100 MHz.

Results have no ready. A lookup whose bank is free is answered with
``res_valid`` sampled 13 cycles after the request is accepted, whichever
bank it reads, and each cycle it loses arbitration adds one cycle. Results
leave each channel in request order, so you take each result on its valid
and match it by tag.

Resets
------

Each reset is active low and may be asserted and released at any time. It
is synchronized by two plain flops on its domain's clock, for assertion and
for release, so that clock must run during reset. Hold each reset low for
at least two cycles of its clock. The logic enters reset at the second
rising edge after the pin falls and leaves it at the second rising edge
after the pin rises. Each domain can be reset alone while the other runs.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - Core reset (``rst_n``)
     - APB reset (``apb_rst_n``)
   * - held at 0 in reset
     - ``rx_req_ready``, ``tx_req_ready``, ``cmd_ready``, ``ctx_req_valid``, ``rx_res_valid``, ``tx_res_valid``, ``cmd_done_valid``
     - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
   * - lost
     - accepted lookups, the command in progress, context responses that arrive in reset, a clear requested during it, the table, the counters and the holding registers
     - the APB registers, which return to their defaults, and a clear or snapshot requested in the last few ``apb_clk`` cycles before the reset
   * - kept
     - the APB registers, and APB reads complete without waiting
     - the table, the counters and the holding registers
   * - after release
     - the table is initialized, and lookup and command ready rise 256 to 270 cycles later
     - a transfer that started during reset completes, and ``STATUS`` shows ``init_busy`` = 1 for two ``apb_clk`` cycles

With ``test_mode`` at 1 the synchronized resets follow ``rst_n`` and
``apb_rst_n`` directly. Hold ``test_mode`` at 0 in functional operation.

Context store
-------------

The context store keeps the full key of each entry at the entry's index in
DRAM. The host writes a key there after the insert that returned the index.
The block reads keys from it over the context read port, and the store must
meet these conditions:

* It answers every read accepted on ``ctx_req_valid`` and ``ctx_req_ready``,
  in request order, with ``ctx_rsp_index`` equal to the read's index and
  ``ctx_rsp_key`` holding the key in either direction. The block accepts
  each response, since ``ctx_rsp_valid`` has no ready.
* Each response comes no earlier than the edge after its read is accepted
  and no later than 200 cycles after. The limit lies below the 256-cycle
  initialization that follows a core reset, so a response owed from before
  the reset arrives while no read is outstanding and is dropped. The store
  needs no reset of its own for this.
* It holds an inserted key from the fifth command after the insert on.
  Until then the block uses its copy of the last four inserts.
* For one command every 40 cycles, it answers each read within 8 cycles and
  keeps ``ctx_req_ready`` high. A slower store stretches each command by its
  extra latency.

Up to four reads can be outstanding.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Use
   * - ``scan_en``
     - 1 during shift, which opens the clock gates through their test enable
   * - ``test_mode``
     - 1 in test, when the synchronized resets follow the reset pins
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chains 0 to 15, on ``clk``, stitched by location
   * - ``scan_in[16]``, ``scan_out[16]``
     - chain 16, on ``apb_clk``

In mode ``shift`` both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` at 1, and the scan ports take 40% of the 10 ns period outside
the block. In functional operation hold ``scan_en`` and ``test_mode`` at 0.
The chains are in the hand-off netlist.

Power
-----

``VDD`` and ``VSS`` are pins on M9, reached from the block's mesh through
straps on M7, M8 and M9. The NIC's grid on M8 and M9 connects to these
pins, and the block puts no signal on M8 or M9. The static drop within the
block, from its M9 pins to the cells at the workload's power, is at most 3%
of the supply on each rail, with each SRAM counted at 1.5 mW. The drop of
the NIC's grid down to these pins adds to it, so the NIC must budget its
own share of the drop.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - View
     - Contents
     - Build
   * - GDS
     - final layout
     - ``make views``
   * - LEF
     - abstract with pins, supply pins on M9 and routing obstructions
     - ``make views``
   * - Liberty
     - timing model of the block at each corner
     - ``make views``
   * - netlist
     - final Verilog netlist with the scan chains
     - ``make views``
   * - SPEF
     - parasitics extracted from the final layout
     - ``make views``
   * - SDC
     - constraints for modes ``func`` and ``shift``
     - ``make views``

The routed database's timing, power and IR-drop reports come with the
views.
