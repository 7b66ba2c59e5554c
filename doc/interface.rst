Feijoa-CLE interface
====================

Feijoa-CLE answers connection lookups on two channels, receive (``rx``) and
transmit (``tx``), against a table of up to ``BANKS`` x 2,048 entries. Each
lookup carries a 320-bit connection key and an 8-bit tag, and is answered with
hit, a 15-bit entry index and a responder flag. Software fills the table with
insert and delete commands on a third channel. The block reads the full keys
it needs for a command over a context read port from the context store that
the host keeps in DRAM. Configuration and counters sit behind APB on their own
clock.

This document gives what you see at the ports and registers. It is complete
enough to build a checking model from, and the reference model in ``model/``
follows it bit for bit.

Clocks, resets and parameters
-----------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
   * - ``clk``
     - core clock, 1.0 GHz; every port except APB is sampled on its rising edge
   * - ``apb_clk``
     - APB clock, 200 MHz, asynchronous to ``clk``; may stop between APB transfers; ``STATUS`` is up to date again 10 cycles after it restarts
   * - ``rst_n``
     - core reset, active low, may be asserted and released at any time
   * - ``apb_rst_n``
     - APB reset, active low, may be asserted and released at any time
   * - ``BANKS``
     - number of banks, 7, 8 or 9 (default 8); the table holds ``BANKS`` x 512 buckets

Ports
-----

Every port is synchronous to ``clk`` except the APB group, which is
synchronous to ``apb_clk``, and the two resets. Directions are seen from the
block.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Meaning
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - core reset, active low
   * - ``rx_req_valid``
     - in
     - receive lookup request valid
   * - ``rx_req_ready``
     - out
     - receive lookup request ready; a request is accepted at an edge where valid and ready are both 1
   * - ``rx_req_key[319:0]``
     - in
     - connection key, in the packet's direction
   * - ``rx_req_tag[7:0]``
     - in
     - tag, returned with the result
   * - ``rx_res_valid``
     - out
     - one result, for one cycle; there is no ready; the other result fields are meaningful only with it
   * - ``rx_res_hit``
     - out
     - the slot that the key's tree walk reaches is valid and its signature matches
   * - ``rx_res_responder``
     - out
     - the lookup's key is in the responder's direction of the entry
   * - ``rx_res_index[14:0]``
     - out
     - entry index ``{bank[3:0], bucket[8:0], slot[1:0]}`` on a hit, 0 on a miss
   * - ``rx_res_tag[7:0]``
     - out
     - the request's tag
   * - ``tx_req_*``, ``tx_res_*``
     - 
     - transmit channel, the same as receive
   * - ``cmd_valid``
     - in
     - command valid
   * - ``cmd_ready``
     - out
     - command ready; a command is accepted at an edge where valid and ready are both 1
   * - ``cmd_op``
     - in
     - 0 insert, 1 delete
   * - ``cmd_key[319:0]``
     - in
     - connection key, in the initiator's direction for an insert
   * - ``cmd_done_valid``
     - out
     - command completion, for one cycle; there is no ready
   * - ``cmd_done_status[1:0]``
     - out
     - outcome, see `Command outcomes`_
   * - ``cmd_done_index[14:0]``
     - out
     - entry index of the outcome, 0 where the outcome has none
   * - ``ctx_req_valid``
     - out
     - context read request valid; once 1, stays 1 with its index until the read is accepted, unless the core enters reset
   * - ``ctx_req_ready``
     - in
     - context read request ready
   * - ``ctx_req_index[14:0]``
     - out
     - entry index whose key is read; held while valid is 1 and ready is 0
   * - ``ctx_rsp_valid``
     - in
     - context read response valid; the block always accepts it
   * - ``ctx_rsp_index[14:0]``
     - in
     - index of the read that is answered
   * - ``ctx_rsp_key[319:0]``
     - in
     - key stored at that index, in either direction
   * - ``apb_clk``
     - in
     - APB clock
   * - ``apb_rst_n``
     - in
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - read data, valid in the access phase
   * - ``apb_pready``
     - out
     - 1 in every access phase unless the APB logic is in reset
   * - ``apb_pslverr``
     - out
     - 1 in the access phase of a transfer to an address outside the register map
   * - ``scan_en``
     - in
     - scan shift enable; hold at 0 in functional operation
   * - ``test_mode``
     - in
     - test mode, in which the synchronized resets follow ``rst_n`` and ``apb_rst_n`` directly; hold at 0 in functional operation
   * - ``scan_in[16:0]``
     - in
     - scan chain inputs, 16 chains on ``clk`` and chain 16 on ``apb_clk``
   * - ``scan_out[16:0]``
     - out
     - scan chain outputs

Request and command channels use the usual valid and ready handshake. Ready
can fall in any cycle, and the block never takes a request in a cycle where
ready is 0. The block does not need valid or data to be held while ready is
0, but a sender that holds them loses nothing.

Keys
----

A key is 320 bits, most significant field first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 319:192
     - source address (IPv6)
   * - 191:64
     - destination address
   * - 63:48
     - source port
   * - 47:32
     - destination port
   * - 31:24
     - protocol
   * - 23:0
     - VNI

Normalizer
~~~~~~~~~~

The normalizer orders the two endpoints, so that both directions of a
connection give the same normalized key. Addresses are compared as unsigned
128-bit integers, and ports as unsigned 16-bit integers. The key is swapped
when the source address is greater than the destination address, or when the
addresses are equal and the source port is greater than the destination port.
A swapped key is ``{dst, src, dport, sport, protocol, vni}`` and raises the
swap flag. Otherwise the key passes unchanged and the swap flag is 0. This is
the ordering of the reference on TCP session features in DRAM and TCAM
(section 2.2), widened to IPv6.

Hash
~~~~

The hash is CRC-32C (Castagnoli, polynomial 0x1EDC6F41 in its reflected form
0x82F63B78, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over the 40 bytes
of the normalized key, most significant byte first (key bits 319:312 first).
Each byte enters least significant bit first, as in every reflected CRC, so
the standard check value holds: the nine ASCII bytes ``123456789`` give
0xE3069283.

From the CRC value ``crc``:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - bucket
     - ``crc[8:0]``
   * - signature
     - ``crc[14:9]`` (6 bits)
   * - bank
     - ``(crc[31:24] * BANKS) >> 8``, from 0 to ``BANKS`` - 1
   * - entry index
     - ``{bank[3:0], bucket[8:0], slot[1:0]}``

An entry never moves while it is valid, so its context in DRAM stays at its
index.

Buckets
-------

A bucket is one 64-bit word. It is always written whole in one access, so a
lookup sees either the old or the new bucket, never a mixture.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:55
     - ``root``, key bit position 0 to 319
   * - 54:46
     - ``left``, position used when ``key[root]`` is 0
   * - 45:37
     - ``right``, position used when ``key[root]`` is 1
   * - 36:32
     - ``perm``, leaf-to-slot permutation code
   * - 31:0
     - slot records 3 to 0, slot ``s`` in bits ``8s+7:8s``: ``{valid, responder_high, signature[5:0]}``

Bit position ``p`` names ``key[p]`` of the normalized key, so position 0 is
the least significant VNI bit. A position above 319 reads as 0.

Tree walk
~~~~~~~~~

For a normalized key ``k`` the leaf is ``{k[root], k[root] ? k[right] :
k[left]}``, a number from 0 to 3. Permutation codes 0 to 23 are the 24
orderings of (0, 1, 2, 3) in lexicographic order, so code 0 is (0, 1, 2, 3),
code 1 is (0, 1, 3, 2), code 2 is (0, 2, 1, 3) and code 23 is (3, 2, 1, 0).
Code ``c`` sends leaf ``l`` to slot ``P[c][l]``, the element at position
``l`` of ordering ``c``. Codes 24 to 31 send every leaf to the slot of the
same number.

Lookups
-------

A lookup normalizes its key, hashes it, reads its bucket, walks the tree and
compares the signature of the slot it reaches:

.. list-table::
   :header-rows: 1

   * - Result field
     - Value
   * - ``hit``
     - the walked slot is valid and its signature equals the key's
   * - ``index``
     - ``{bank, bucket, slot}`` on a hit, else 0
   * - ``responder``
     - on a hit, the lookup's swap flag XOR the slot's ``responder_high``, else 0
   * - ``tag``
     - the request's tag

A hit means only that the signature matched. The context fetch verifies the
entry against the full key in DRAM, so a key that was never inserted can hit
another entry of its bucket.

Latency
~~~~~~~

A request accepted at edge 0 whose bank is free is answered with
``res_valid`` sampled at edge 13, whichever bank it reads. Each cycle that it
loses arbitration for its bank adds one cycle. Results leave each channel in
request order, and each result carries its request's tag.

Exactly, the requests of a channel form a queue in front of the arbiter. A
request accepted at edge ``a`` first asks for its bank in the cycle that ends
at edge ``max(a + 4, g + 1)``, where ``g`` is the edge at which the channel's
previous request was granted. It asks again in every following cycle until it
is granted at some edge ``G``, and its result is sampled at edge ``G + 9``.
A request that waits behind a predecessor that lost is therefore delayed by
those lost cycles too.

Both channels can offer a request every cycle. Ready is 0 while five
accepted lookups of the channel wait for their grant, which happens only after
lost arbitration, and while the core is in reset, initializes or clears the
table. It is 1 otherwise. Under full load it falls for one cycle after each
lost cycle. With uniformly hashed keys and
both channels loaded every cycle, the block sustains ``2 - 1/BANKS`` lookups
per cycle (1.875 at 8 banks), less two bank cycles for each command.

Arbitration
~~~~~~~~~~~

Each bank serves one access per cycle. The command unit wins over lookups.
When both channels ask for one bank in the same cycle and for the same bucket,
one read serves both and neither loses. When they ask for different buckets,
the channel that lost most recently wins; the receive channel wins the first
conflict after reset. Only such a conflict between the channels moves this
priority: a cycle that a channel loses to the command unit leaves it as it
was. A command's read is never merged with a lookup's.

Commands
--------

The command unit takes one command at a time. It normalizes and hashes the
command's key, reads the bucket and reads the full keys that it needs. Every
key read back is normalized too, since the context store can hold a key in
either direction. Keys are compared in their normalized form.

Insert
~~~~~~

An insert reads the keys of all valid slots of its bucket.

1. If one of them equals the command's key, the outcome is ``exists`` with
   that entry's index, and the bucket is not written.
2. If all four slots are valid, the outcome is ``full``.
3. Otherwise the new key takes the lowest free slot ``f``, and a new tree is
   searched over the set ``S`` of the valid keys and the new key, each with
   its slot.
4. If the search finds no tree, the outcome is ``full``. Otherwise the bucket
   is written with the new tree, slot ``f`` is set to ``{1, swap,
   signature}`` (``swap`` is the command key's swap flag), the other slots
   are unchanged, and the outcome is ``inserted`` with index ``{bank, bucket,
   f}``.

The tree search is exact, so that a model can predict every bucket:

1. ``root`` is the lowest position ``p`` (0 to 319) at which at most two keys
   of ``S`` have ``k[p]`` = 1 and at most two have ``k[p]`` = 0. With four
   keys there may be none, and the search fails.
2. ``left`` is the lowest position at which the two keys with ``k[root]`` = 0
   differ, or 0 if fewer than two keys have ``k[root]`` = 0. ``right`` is the
   same for the keys with ``k[root]`` = 1.
3. ``perm`` is the lowest code ``c`` (0 to 23) with ``P[c][leaf(k)]`` equal to
   the slot of ``k`` for every key ``k`` of ``S``.

With one or two keys the root is always position 0. Every existing entry keeps
its slot, which is why the permutation exists.

Delete
~~~~~~

A delete walks the tree with the command's key. If the walked slot is valid
and its signature matches, the unit reads that slot's key. If it equals the
command's key, the slot's valid bit is cleared, the rest of the bucket is
unchanged (the old tree still separates the other entries), and the outcome is
``deleted`` with that index. In every other case the outcome is
``not_found``.

Command outcomes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``cmd_done_status``
     - Outcome
     - ``cmd_done_index``
   * - 0
     - ``inserted`` (insert) or ``deleted`` (delete)
     - the entry's index
   * - 1
     - ``exists``: the key is in the table already
     - the existing entry's index
   * - 2
     - ``full``: no free slot, or no tree separates the keys
     - 0
   * - 3
     - ``not_found``: delete of a key that is not in the table
     - 0

``cmd_ready`` is 1 exactly while no command is in progress and the table is
neither being initialized nor cleared. A command is in progress from the edge
that accepts it through the cycle in which its ``cmd_done_valid`` is 1.
When ``ctx_req_ready`` is 1 and every context response arrives within 8
cycles of the edge that accepted its request,
``cmd_done_valid`` is sampled at most 39 cycles after the command is
accepted, and the next command can be accepted at the edge after that, so the
unit sustains one command every 40 cycles. A slower context store stretches
the command by its extra latency and by the cycles in which
``ctx_req_ready`` is 0.

A command uses its bucket's bank twice: its read is granted at the edge of
its acceptance plus 4, and its write, for ``inserted`` and ``deleted`` only,
is taken at the edge at which ``cmd_done_valid`` is sampled. Its context
reads are all accepted before that edge.

Context read port
~~~~~~~~~~~~~~~~~

The unit reads a key by index with ``ctx_req_valid``, ``ctx_req_ready`` and
``ctx_req_index``, and up to four reads can be outstanding. The context store
must answer every read, in request order, with ``ctx_rsp_valid``,
``ctx_rsp_index`` (the read's index) and ``ctx_rsp_key``, no earlier than the
edge after the request is accepted and no later than 200 cycles after it. A
response is taken only when its index equals that of the oldest outstanding
read, and every other response is dropped.

The unit keeps the normalized keys and indices of its last four inserts whose
outcome was ``inserted``, and
uses them in place of the context port for those indices. Where two of them
hold the same index, the newest is used. A command on the
same bucket can therefore follow an insert at once. The context store must
hold an inserted key (in either direction) from the fifth command after the
insert on. Table clear and core reset empty this buffer.

The 200-cycle limit lies below the 256 cycles of the initialization that
follows a core reset, during which no read is outstanding. Every response owed
from before a reset therefore arrives while the unit expects none and is
dropped.

Initialization and clear
------------------------

After each core reset, and on a clear request over APB, the block writes zero
to every bucket, all macros in parallel, in 256 cycles. An all-zero bucket
has no valid slot, so every lookup misses.

A clear is carried out in this order:

1. Lookup and command ready fall, within 4 ``clk`` cycles of the write's
   access phase.
2. The command in progress, if any, completes and gives its
   ``cmd_done_valid``.
3. Every lookup that was accepted before ready fell reads its bucket, and
   sees the table as it was before the clear. Its result leaves at its usual
   time, possibly during the clear.
4. The 256 writes take place.
5. Lookup and command ready rise again, between 256 and 270 cycles after
   the last of steps 1 to 3.

A clear requested while ``init_busy`` reads 1 (during initialization, another
clear or a core reset) is ignored, so software that wants one reads
``STATUS`` and writes the clear again. A clear whose write's access phase
ends within 5 ``apb_clk`` cycles before or after the fall of ``rst_n`` can be
carried out once more, right after the initialization that follows the
reset, which changes nothing (see `Core reset`_). ``ENTRIES`` is cleared when
the writes start.

Registers
---------

The registers are 32 bits wide. Transfers complete with no wait state,
``apb_pready`` being 1 in every access phase while the APB logic is out of
reset. A transfer to an address outside this map completes with
``apb_pslverr`` = 1 and read data 0, and a write to it does nothing. Writes
to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - bits 31:16 0xFC1E, bits 15:8 version 0x01, bits 7:0 ``BANKS``
   * - 0x004
     - ``CTRL``
     - WO
     - write 1 to bit 0 to request a table clear, 1 to bit 1 to request a counter snapshot; other bits are ignored; reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 ``init_busy``, bit 1 ``cmd_busy``, bit 2 ``snapshot_busy``; bits 31:3 read 0
   * - 0x010
     - ``RX_LOOKUPS``
     - RO
     - snapshot of receive lookups accepted
   * - 0x014
     - ``TX_LOOKUPS``
     - RO
     - snapshot of transmit lookups accepted
   * - 0x018
     - ``RX_HITS``
     - RO
     - snapshot of receive results with hit
   * - 0x01C
     - ``TX_HITS``
     - RO
     - snapshot of transmit results with hit
   * - 0x020
     - ``RX_LOSSES``
     - RO
     - snapshot of cycles in which a receive request lost arbitration
   * - 0x024
     - ``TX_LOSSES``
     - RO
     - snapshot of cycles in which a transmit request lost arbitration
   * - 0x028
     - ``INSERTS``
     - RO
     - snapshot of commands with outcome ``inserted``
   * - 0x02C
     - ``DELETES``
     - RO
     - snapshot of commands with outcome ``deleted``
   * - 0x030
     - ``FAILS``
     - RO
     - snapshot of commands with outcome ``exists``, ``full`` or ``not_found``
   * - 0x034
     - ``ENTRIES``
     - RO
     - snapshot of valid entries in the table (bits 14:0; bits 31:15 read 0)

The counters are 32 bits and wrap. They count in the core domain and are
cleared by a core reset. ``ENTRIES`` is also cleared by a table clear. A
lookup is counted when accepted, a hit when its result leaves, a loss for
each cycle lost, and a command outcome with its ``cmd_done_valid``.

Status bits
~~~~~~~~~~~

``init_busy`` is 1 from a clear request (the bit rises in the cycle after the
write's access phase, so the next transfer reads it as 1) until the clear has
ended, and while the core initializes after a reset. It is seen through
synchronizers: ``init_busy`` falls at most 5 ``apb_clk`` cycles after
lookup and command ready rise, and ``snapshot_busy`` at most 16 ``apb_clk``
cycles after the write's access phase, or after the core leaves reset when
the snapshot waited for it. ``cmd_busy`` is 1 while a
command is in progress, seen through a synchronizer and so up to three
``apb_clk`` cycles late. ``snapshot_busy`` is 1 from a snapshot request (like ``init_busy``, from
the cycle after the write's access phase) until the holding registers have
been loaded. A clear or snapshot requested while
its own busy bit is 1 is ignored.

Counter snapshot
~~~~~~~~~~~~~~~~

Counters are read through holding registers. A write of ``CTRL`` bit 1
requests a snapshot. The core copies every counter into its holding register
at one ``clk`` edge, so the counters are mutually consistent: an event is in
the snapshot if it was counted before that edge, and otherwise in the next
one. Read the holding registers after ``snapshot_busy`` has fallen. While it is
1 they read as 0. They keep
their values until the next snapshot, and read 0 after a core reset until the
first snapshot. A read that overlaps the edge at which the core enters
reset can return any mix of old and zero bits.

Resets
------

Each domain can be reset alone while the other runs. After power-up, reset
both domains, each with its clock running, before you use the block. A
domain's clock must run while its reset is low, and the reset must stay low for at least two cycles
of that clock. Each reset pin passes
through a two-flop synchronizer clocked on its own domain's clock, for both
assertion and release, so the logic enters reset at the second rising edge
after the pin falls and leaves it at the second rising edge after the pin
rises. Every handshake that leaves the block is forced inactive while its
logic is in reset, so no port accepts or starts a transfer then.

Core reset
~~~~~~~~~~

While the core is in reset, ``rx_req_ready``, ``tx_req_ready``,
``cmd_ready``, ``ctx_req_valid``, ``rx_res_valid``, ``tx_res_valid`` and
``cmd_done_valid`` are 0. Lookups and the command in progress are discarded,
and no result or completion is ever given for them. Context responses that
arrive in reset are dropped. After reset ends, the table is initialized as
above, and lookup and command ready rise between 256 and 270 cycles after the
core leaves reset, or between 512 and 540 cycles when a clear written within
5 ``apb_clk`` cycles of the fall of ``rst_n`` follows the initialization. The
counters and the holding registers read 0.

APB keeps running. Reads complete without waiting, and ``init_busy`` reads 1
from 5 ``apb_clk`` cycles after ``rst_n`` falls. A snapshot requested during
the core reset is carried out after it, and a clear requested once
``init_busy`` reads 1 is ignored.

APB reset
~~~~~~~~~

While the APB logic is in reset, ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` are 0, so a transfer started during reset or its release waits
and completes normally afterwards. The APB registers return to their
defaults. The table, the counters and the holding registers are kept. The
status synchronizers restart from their reset values, so ``STATUS`` read in
the first two ``apb_clk`` cycles after the APB logic leaves reset shows
``init_busy`` = 1, ``cmd_busy`` = 0 and ``snapshot_busy`` = 0 whatever the
core is doing. A clear
or snapshot whose request reached the core before the APB reset is carried
out. One requested in the last few ``apb_clk`` cycles before the reset may be
dropped.

Test mode
~~~~~~~~~

With ``test_mode`` at 1 the synchronized resets follow ``rst_n`` and
``apb_rst_n`` directly, without the two-flop delay, and clock gates are open
while ``scan_en`` is 1. In functional operation both must be held at 0. The
chains are stitched after synthesis. ``scan_out`` is 0 in the RTL.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - both channels, one bank, different buckets, same cycle
     - one is served; the one that lost most recently wins, the receive channel first after reset; the loser's latency grows by one cycle for each lost cycle
   * - both channels, one bank, same bucket, same cycle
     - one read serves both; neither loses
   * - a lookup and a command on one bank
     - the command's access wins
   * - a lookup and an insert or delete on the lookup's bucket
     - a lookup granted (see `Latency`_: the edge ``G``, its result edge less 9) at or before the command's acceptance edge plus 4 sees the old bucket; a lookup granted at or after the edge at which ``cmd_done_valid`` is sampled sees the new one; for a lookup in between the order is free and it sees either bucket, whole, but once a lookup has seen the new bucket every lookup granted later sees it too
   * - two commands on one bucket, back to back
     - the second sees the first's result; its key comes from the buffer of recent inserts
   * - a clear request during a command
     - the command completes first, see `Initialization and clear`_
   * - a clear request with lookups accepted
     - those lookups see the old table, see `Initialization and clear`_
   * - counter snapshot during increments
     - all counters are copied at one edge
   * - a context response whose index is not the oldest outstanding read
     - dropped
   * - core reset during traffic
     - see `Core reset`_; no result for a lookup accepted before the reset
   * - APB reset during a transfer
     - the transfer waits until the reset ends, then completes
   * - a request in the first cycle after a reset ends
     - accepted and served normally
