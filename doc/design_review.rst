Feijoa-CLE design review
========================

Before design work, concrete cases were worked through the plan against the
requirements: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Each fault that a failing case could show is listed here, and
the plan was fixed for each. The bench tests named below are described in
*Feijoa-CLE testbench*.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 19 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - R1
     - Connection A (2001:db8::2 port 5001 to 2001:db8::1 port 80) is stored in its swapped direction. Inserting B into its bucket builds the tree on A's raw key, so lookups of A miss and a second insert of A adds a duplicate.
     - high
     - Each key read over the context port is normalized before the compare and the bit search.
     - ``r1_swapped_insert``
     - bench run ``directed`` passes
   * - R2
     - Insert K1 completes at cycle 40, and insert K2 into the same bucket reads slot 0 at cycle 41, before K1's key has reached the context store.
     - medium
     - The command unit uses the keys of its last four inserts in place of the context port. The store holds a key from the fifth command after its insert.
     - ``r2_same_bucket_back_to_back``
     - bench run ``random_late`` passes
   * - R3
     - Both lanes ask for bank 3 at edge 4, and the loser is answered at edge 14 or later, so a bench that expects 13 cycles fails.
     - medium
     - Latency is 13 cycles without contention plus one for each lost cycle, by the queue rule. Results are taken on valid and tag.
     - ``r3_latency_per_bank``
     - bench runs ``latency`` (13 cycles on every bank) and ``workload`` pass
   * - R4
     - The platform's SRAM model ORs a write into the old word and starts unknown, so initialization, clear and delete leave old bits set.
     - high
     - The project's SRAM model replaces the word, and the sign-off configuration names it as the macro's model.
     - ``r4_clear_misses``
     - bench runs ``clear`` and ``directed`` pass
   * - R5
     - ``rx_req_ready`` is 1 when ``rst_n`` falls, and the parser retires a key that the resetting input register drops. ``cmd_ready`` and ``ctx_req_valid`` do the same.
     - medium
     - Each outgoing handshake is ANDed with the inverse of the synchronized reset.
     - ``r5_valid_held_reset``
     - bench run ``reset_core`` passes
   * - R6
     - A lane stalled at stage 3 keeps its clock gate closed through a reset, and its request returns a result about 270 cycles later with another request's key.
     - high
     - Each clock gate's enable is ORed with its domain's reset.
     - ``r6_stalled_lanes_reset``
     - bench run ``reset_core`` passes
   * - R7
     - STATUS read in the transfer after a clear write shows ``init_busy`` = 0, and software takes a full table for an empty one.
     - medium
     - An APB-side request bit, held until the core acknowledges, is ORed into ``init_busy``, and the core's busy flop resets to 1.
     - ``r7_clear_status``
     - bench run ``clear`` passes
   * - R8
     - An insert with three context reads outstanding is reset. The store answers after the initialization, and later inserts take those keys as their own.
     - medium
     - ``ctx_rsp_index`` returns the read's index, and the unit takes only the response to its oldest outstanding read.
     - ``r8_stale_context_reset``
     - bench run ``reset_core`` passes
   * - R9
     - A hand-built trunk leaves gated branches unbalanced (an ICGx1 adds 42 to 68 ps at SS), and a fakeram clock pin on a leaf arrives late, so skew reaches 82 to 108 ps.
     - high
     - One tree from the ``clk`` pin over leaf cells only: every clock gate split by location into ICGx4 clones of at most 16 registers, a BUFx6f for each group of ungated registers, and each SRAM pair on a BUFx12f at its pins, fed since release 1.1 from the net one level above the leaf nets. The first fix, 85 ICGx1 gates in front of whole registers balanced by the tree builder, gave 525.7 ps and 145.9 ps at SS (run grt-08).
     - skew and insertion script (``make clock-report``) at every corner, SRAM pins included, on the final database and its SPEF
     - met on the signed-off block of release 1.2 (run release-22): insertion 304.7 / 241.0 / 206.3 ps and skew 64.5 / 58.9 / 56.2 ps at SS / TT / FF, SRAM pins from 4.1 to 24.2 ps ahead of the register mean at SS (release 1.1, run release-21: 304.7 / 240.4 / 205.5 ps and 63.7 / 57.1 / 54.0 ps; release 1.0, run final-14: 312.0 / 246.3 / 211.2 ps and 70.4 / 63.0 / 60.1 ps); the sign-off clocks check passes
   * - R10
     - A row of four banks needs 165.8 um plus the west band. At 7 banks the outline is about 5 um too narrow for it, and 9 banks would need a row of five.
     - medium
     - The rows follow ``BANKS`` (4 + 4, 4 + 3 or 3 + 3 + 3), and the west band takes the width that is left.
     - floorplan check on the chosen ``BANKS`` and outline
     - floorplan check passes in CI at 8 banks

Later cases
-----------

Five further cases were found later in the plan, and it was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 19 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - C1
     - A clear is requested while a lookup accepted two cycles earlier has not read its bank. If the writes start at once, the lookup misses an entry that was valid when it was accepted.
     - medium
     - Ready falls first, and the writes start only after the accepted lookups have read their buckets.
     - ``clear_at_last_grant``
     - bench run ``clear`` passes
   * - C2
     - ``rst_n`` falls in mid-cycle, and flops with an asynchronous reset drop ``rx_req_ready`` at once, on a path into the parser that no constraint times.
     - high
     - Plain two-flop synchronizers, on assertion and release, drive every reset, handshake gate and clock-gate enable. No flop has an asynchronous reset.
     - ``r5_valid_held_reset``, ``minimum_reset_lookups_in_flight``
     - bench run ``reset_core`` passes
   * - C3
     - A 400 ps input delay counted from the ``clk`` pin ignores the up to 350 ps that the clock takes to reach the registers, so a boundary path fails or passes only on paper.
     - high
     - Budgets count from the mean clock arrival at the port registers at each corner, and the insertion delay is a condition of integration.
     - sign-off clocks check
     - fixed in the specification and the SDC (budgets from ``at_mean_arrival``); the sign-off clocks, constrained and slack checks pass on the routed block at every corner (runs final-10 and final-14)
   * - C4
     - A store that answers after 400 to 500 cycles returns a read from before a reset while a new read of the same index is the oldest outstanding, and the stale key is taken.
     - medium
     - Responses must arrive within 200 cycles, less than the 256-cycle initialization, so a stale one finds no read outstanding and is dropped.
     - ``r8_stale_context_reset``
     - bench run ``reset_core`` passes
   * - C5
     - ``apb_rst_n`` falls in an access phase with ``apb_pready`` at 1, and the write completes on the bus while the registers reset.
     - medium
     - ``apb_pready`` is ANDed with the inverse of the synchronized APB reset, so the transfer waits for the reset to end.
     - transfers before, during and after APB resets
     - bench run ``reset_apb`` passes
