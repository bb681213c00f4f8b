Design review
=============

The plan was reviewed against the requirements before design work began, and
a second set of cases was read against the plan later. Each row gives the
failing case, its severity, the fix now in the specification and the test or
run that covers it. Bench runs are named by their plusargs (for example
``test=abort``) and are described in doc/verification.rst.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OP1
     - Tile at pointer 14, count 3, chunks of 8, two back-to-back groups. The
       second forwards from the first's U register, which never saw the
       grant, and overwrites the link
     - serious
     - The grant is folded in at W, and forwarding takes the written-state
       register
     - lane pipeline model with its OP1 switch (``make model-fault``), lane
       unit test, bench ``test=random`` and the model cases
   * - OP2
     - A hull at x = -30,000 grown by 3,072 pixels wraps in 16.8 and is
       culled
     - serious
     - Growth in 18.8, margins of 2^15 pixels or more cover the pass
     - bench ``test=random``, model cases ``fp16`` and front-end unit test
   * - OP3
     - An L2 that drops ``wready`` one cycle in eight stretches a patch past
       five cycles
     - serious
     - The five-cycle figure assumes an always-ready L2. Separate AW and W
       queues, and a second run reports the back-pressured figure
     - bench ``test=rated``, its pass without and its pass with
       back-pressure
   * - OP4
     - With ``wready`` low, a held U-stage request was granted every cycle
       and leaked chunks
     - minor
     - Lanes never stall, and a request counts only when U advances
     - lane pipeline model, bench ``test=pool``
   * - OP5
     - A 3-point patch behind a 3x6 footprint waits for the walker and takes
       19 cycles
     - minor
     - The 18-cycle bound is stated with the FIFO empty and the walker idle
     - ``make latency``
   * - LM1
     - A register reset in mid-pass returned the ``START`` toggle to 0 and
       restarted the pass
     - serious
     - Commands are request levels that follow the sender while either reset
       is asserted. ``POOL_END`` takes effect only on ``POOL_UPDATE``. ``OOM``
       follows the live stall level, with set winning over clear
     - bench ``test=resets`` and ``test=pool``
   * - LM2
     - An empty pass, or a flagged last patch that was culled or malformed,
       never closed the pass
     - serious
     - End of pass is a header-only beat that is always accepted and travels
       through the FIFO as a marker
     - bench ``test=malformed``, model case ``empty``
   * - LM3
     - A bound of 2.0 and a scale of -512.0 gave a negative margin and culled
       the patch
     - serious
     - Magnitudes of bound and scale, growth in 18.8
     - bench ``test=random``, model case ``fp16``
   * - LM4
     - A queue filled with three groups past the walker, and partial grants at
       the pool limit broke lockstep
     - serious
     - Queue credits for two granules per group in flight, a registered
       headroom flag of 32 chunks, so grants are all or none
     - message and lane pipeline models, bench ``test=pool`` and the
       back-pressured pass of ``test=rated``
   * - LM5
     - Ready outputs accepted a transfer in the first reset cycle, and
       ``ABORT`` left writes hanging
     - serious
     - Ready outputs ANDed with the reset input. ``ABORT`` completes every
       presented write and waits for zero outstanding writes
     - bench ``test=resets`` and ``test=abort``
   * - LM6
     - Writing the next pass's ``POOL_END`` disturbed the running pass
     - minor
     - ``POOL_UPDATE`` command
     - bench ``test=pool``
   * - BU1
     - Utilization counted before scan opened near 58.5%
     - serious
     - Count on the scan-replaced netlist with taps
     - floorplan check in CI
   * - BU2
     - Two macro rows with halos on every edge did not fit
     - minor
     - Macros flush with the core edge, halos on inner edges only
     - floorplan check in CI
   * - BU3
     - The allocator loop closed only without the pool check
     - minor
     - The registered headroom flag takes the pool limit out of the loop
     - placed timing, run records in runs/
   * - BU4
     - The bound record did not fit 128 bits
     - minor
     - ID, sequence, tile rectangle and a box in whole pixels
     - bench ``test=random``, model cases
   * - BU5
     - The 1.4:1 ratio was applied to the core
     - minor
     - The die is 1.4:1
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2.1
     - ``ABORT`` after three of a patch's five beats. After ``START`` the
       decoder takes the held fourth beat as a header, and bit 37 (a bit of
       the first point's y) may close the new pass
     - serious
     - After ``ABORT`` of a pass that ``START`` began, wherever it falls,
       bank clear included, the decoder accepts and discards beats through
       the end-of-pass beat, unless it has arrived. The stream's sender is
       reset with ``rst_n``
     - bench ``test=abort``: ``ABORT`` mid-pass, and at clear cycles 7, 127,
       249, 251, 253 and 255 after ``START`` with the pass's stream presented
       from ``START`` on, each followed by a pass whose image must be exact
   * - R2.2
     - With ``awready`` low and ``wready`` high, W0 is accepted while AW0
       waits. ``ABORT`` dropped AW0, so L2 paired the next pass's first
       address with W0
     - serious
     - No write is withdrawn. A write counts as outstanding from the cycle it
       is queued, and ``ABORT`` waits for every response
     - bench ``test=abort``, message model
   * - R2.3
     - A trunk buffer drives only a clock gate, whose output drives leaf
       buffers. The net from the trunk buffer has no buffer sink and escaped
       the trunk-layer rule
     - serious
     - A clock net is a trunk when a clock buffer or inverter lies anywhere
       downstream of it, traced through clock gates, in routing and in the
       rule report
     - rule report (``make rules``)

Changes after the reviews
-------------------------

These changes came out of the first RTL and synthesis and were read against
the requirements in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Change
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CH1
     - In the RTL the walker's registered headroom flag can lag the grants of
       groups already issued. With 24 chunks free and three groups in flight
       that each take eight, a fourth group would overdraw the pool
     - serious
     - The walker needs 32 free chunks (eight for each of four groups). The
       lane pipeline model shows that 24 already holds with its timing, so
       32 leaves one group of margin
     - lane pipeline model, lane unit test, bench ``test=pool``
   * - CH2
     - With two queue credits per group and four groups to reserve, a lane
       queue of eight had to be empty before every issue, so the walker
       could not keep one group every two cycles under write traffic
     - serious
     - A lane pushes one entry per group, a data granule with its link
       attached, and the write master writes the link right after it. A
       group needs one credit in each lane
     - walker and write-master unit tests, bench ``test=workload``
   * - CH3
     - The first synthesis gave about 17,700 flops. Thirty-two chains of at
       most 400 flops carry 12,800
     - serious
     - 48 scan ports, and lane queues of six entries
     - floorplan and scan check in CI, scan flush

Changes after RTL freeze
------------------------

This change came from the timing reports of the placed and routed block,
after the RTL was frozen.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Change
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CH4
     - With a buffer at every port, placement left 2.5 ps of setup at SS on
       the bank write data, fed from one shared ``cfg_chunk_log2``, and 8.5 to
       38.9 ps on ``m_axi_bvalid``, ``lite_rst_n`` and the write master's
       grant. After routing, the grant path from ``record_free`` to
       ``stage_data`` missed by 64.2 ps (run r14)
     - serious
     - A chunk-size copy for each lane, a registered ``record_waiting``, a
       grant for each 32-bit slice of the granule data, a registered
       response and full flag for the outstanding count, a registered
       increment in the allocator, and pass events decoded without the next
       state. No stage, latency or port behaviour changes
     - run r15, bench, unit tests, ``make latency``, ``make xcheck``

Review of CH4
-------------

The restructured RTL of CH4 was read against the interface note in the same
way. Each case below is either checked by the bench or left open with the
run that will decide it. Where the bench already covered a case, a mutant of
the RTL was run to show that the named run fails without the behaviour.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 14 38

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - CH4.1
     - Bank write data had 86.7 ps of setup at placement, which may not
       cover the SRAM clock lead of 64 to 115 ps at SS once the tree is built
     - medium
     - open
     - post-CTS timing run
   * - CH4.2
     - With the full flag registered, a slot freed by a response is used one
       cycle late, or one write goes out past 255 outstanding
     - medium
     - holds in the RTL
     - ``test=axi_errors``: with responses held, exactly 255 writes are
       outstanding, and each released response lets exactly one AW and one W
       out, two cycles after it. Writes past 255 fail in every cycle
   * - CH4.3
     - The last response of a pass and ``ABORT`` or ``lite_rst_n`` meet in
       one cycle, and both completions or none are reported, or the next
       ``START`` is lost
     - medium
     - holds in the RTL
     - ``test=abort``: last response from five cycles before to three after
       the ``ABORT`` write, exactly one completion (``PASS_DONE`` while the
       response comes first, ``ABORT_DONE`` from the cycle of the write on),
       ``STATUS``, ``irq`` and the next ``START``. ``test=resets``: ``lite_rst_n`` at every phase of the
       end, with ``PASS_DONE`` kept exactly when the reset ended before it
   * - CH4.4
     - SLVERR on the last response, zero or one cycle after its write, is
       lost or reported twice
     - medium-low
     - fixed. Pass control no longer flips an event level in two
       consecutive cycles. An event in the cycle after a flip is held and
       flips the level one cycle later, merged with any other of its kind.
       This covers all four events
     - ``test=axi_errors``, which also leaves ``m_axi_bresp`` at a non-OKAY
       value whenever ``m_axi_bvalid`` is low, and now runs the pair of
       back-to-back SLVERR responses in four passes by default. The pair
       loses ``AXI_ERR`` on the RTL before the fix
   * - CH4.5
     - Synthesis merges the chunk-size copies or the priority-mask copies
     - medium
     - holds in the RTL
     - synthesized netlist of the change: 24 ``cfg_chunk_log2`` flops and
       36 slice mask flops with their own next-state logic. The unkept
       ``priority_mask`` was merged into one slice copy
   * - CH4.6
     - The slice copies of the priority mask drift apart
     - low-medium
     - holds in the RTL
     - every run's image check, since a slice with another mask takes its
       32 bits from another source (``test=workload`` fails on such a
       mutant). The bench judges only ports, so the copies are not compared
       directly
   * - CH4.7
     - With ``record_waiting`` registered, a push and a pop in one cycle with
       one entry held, or the last pop with no push, loses or repeats a record
     - low-medium
     - holds in the RTL
     - every run's image check of the records at their sequence numbers
       (``test=random`` fails on a flag one cycle late)
   * - CH4.8
     - The allocator's register of the high pointer bits plus one is stale
       after a pass or after ``rst_n``, so grants across a 16-chunk boundary
       go wrong
     - low
     - holds in the RTL
     - ``test=pool`` (four passes in a row that take pool chunks) and
       ``test=resets`` (``rst_n`` in mid-pass, then new passes)
   * - CH4.9
     - After an ``ABORT`` in CLEAR the next clear starts past address 0 and
       leaves old tile state in the banks
     - low
     - holds in the RTL
     - ``test=abort``: banks full from a 64x32 pass, ``ABORT`` in clear
       cycles 1, 2, 128, 254 and 255 after ``rst_n`` and 7, 127 and 255 after
       ``START``, each followed by a 64x32 pass with an exact image. Cycle 0
       cannot be reached from the ports
   * - CH4.10
     - A lane keeps the chunk size of the previous pass
     - low
     - holds in the RTL
     - ``test=passes``: chunk sizes 3, 4, 5, 6, 3 and 6 in a row, the last a
       64x32 pass that writes the first granule of every tile in every lane
   * - CH4.11
     - ``write_idle`` is described without the stage register, and a
       ``LANES`` value that is not built (any other than 4 and 8) may not
       stop every tool
     - low
     - fixed in the unit interfaces. Open for Verilator with ``-Wno-fatal``,
       which exits 0
     - elaboration of ``binner`` with ``LANES`` = 6, where Yosys and Icarus
       exit with an error and Verilator exits 1 without ``-Wno-fatal``

Metal-only revision
-------------------

The plan for spare cells, a metal-programmable revision field and a
metal-only change of the AXI4-Lite responses was read once more against the
requirements, the sign-off command's checks and the flow of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MR1
     - A spare flop with a tied clock has no clock, so the unclocked-register
       check, the scan stitch, the floorplan check and sign-off's constraint
       check fail it, and a dont_touch flop stops the tree builder. The
       SLVERR bits also need storage on ``lite_clk``, since the registers
       keep no address
     - serious
     - Spare flops are scan flops on the root net of their area's clock, not
       dont_touch, stitched into the chains, those beside the AXI4-Lite
       registers on ``lite_clk``. Each cluster keeps gates for a reset and a
       hold multiplexer per flop
     - ``make spare-check`` (clock root and chain of every spare flop),
       ``make scan-flush`` and sign-off of runs r21 to r23 and r29; in
       r29's revision 2 one ``lite_clk`` spare flop in each AXI4-Lite
       cluster holds a response bit and passes the scan flush
   * - MR2
     - SLVERR is 2'b10, so bit 0 of ``s_axil_rresp`` and ``s_axil_bresp``
       stays low at revision 2, and dropping both buses from the
       constant-output allowance fails the structure check
     - serious
     - At revision 2 the allowance names those two bits, with the reason
     - structure check of the revision-2 sign-offs in runs r26 and r29
       (passed), and of the trials on r21 and r22
   * - MR3
     - The record check reads rows under the configuration's own name, so a
       new configuration without rows fails it, and the spare cells move
       release 1.3's figures past 2%
     - serious
     - Both releases rest on ``make signoff`` with ``--record``, and the
       new rows are committed before ``--release``
     - runs/signoff.csv rows of runs r23 (``binner``) and r26
       (``binner-rev2``), and the ``--release`` runs of both configurations;
       then the rows of both configurations from the one ``make signoff``
       of run r29, committed as ``294cb8c`` before its ``--release`` runs
       (r27's ``binner-rev2`` rows were not kept, since its revision 2
       failed on slew)
   * - MR4
     - Synthesis merges constants into one tie, the floorplan stage replaces
       each tie by one per load, and an unloaded partner keeps no net and can
       land anywhere
     - serious
     - The pairs are kit cells in ``revision_field`` with one kept buffer per
       bit, dont_touch from the floorplan stage, placed beside the buffer
       and fixed, and found by name on the routed database
     - ``make spare-check`` on the routed databases of runs r21 to r23 and
       of both revisions of r29 (revision 1 and revision 2 read by name),
       and ``make spare-check-fault``
   * - MR5
     - An incremental ECO route moves neighbours and clock trunks, and the
       edit sits beside the ``lite_clk`` delay chain and trunks that reach
       rule 1 = 0 only after a trunk-first pass and a repair
     - serious
     - The changed nets are routed on a copy in which every untouched net is
       a special net, and only the changed nets' wires come back into the
       block; the unchanged metal layers are named in the frozen table, and
       the rules run on the revision-2 database and abstract. Where the
       router stops on an untouched net's pin (DRT-1231), or an untouched
       net shares a marker with a changed net when the held route ends, that
       net is routed again too and named as a neighbour. The held route ends
       before the router's near-marker rounds, which rip up held nets as
       well, and eco/held_check.py fails the stage if any held net comes back
       with another wire
     - frozen check of run r26 (0 cells added, removed, resized or moved; 71
       nets rerouted, of which one neighbour; clock tree and V7 to V9
       unchanged), ``make eco-compare`` on r23 against r26 (no net
       outside the edit list changed), and rules 1 to 3 at 0 on r26's
       database and abstract; the frozen check (0 cells changed, 70 nets
       rerouted), ``make eco-compare`` and rules 1 to 3 at 0 again on run
       r27, whose revision 1 holds its trunks as special nets through its
       own signal and ECO routes as well (r27's revision 2 missed the slew
       limit; runs/r27_signoff.rst); and in run r29, from one clean
       checkout: frozen check 0 cells changed and 70 nets rerouted, no
       neighbour, ``make eco-compare`` passed, rules 1 to 3 at 0 on the
       revision-2 database and abstract, SIGNOFF PASS
       (runs/r29_signoff.rst); in run r33 on r31's revision 1, where r31's
       own ECO route had ended with 43 markers after 172 held nets were
       rerouted: held check passed (60,822 held nets, one added patch
       listed), one neighbour (``_14330_``), frozen check 0 cells changed
       and 71 nets rerouted, ``make eco-compare`` passed, rules at 0, sign-off
       open only on the rate goals that revision 1 misses too
       (runs/r33_rev2.rst); the held check fails on r31's routed copy and in
       ``make held-check-fault``

Four-lane derivative
--------------------

The plan for ``binner4``, the four-lane block that the requirements accept,
was read once more against the requirements, the eight-lane specification and
the flow of release 1.4. The fixes are in the interface note, the plan and
the work that each names.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FL1
     - The workload figure was the span of accepted stream beats over 640
       patches. A walker slower than the stream fills the FIFO's 253 records
       before the stream stalls, so at four lanes the figure reads 5.000 with
       one group every two cycles. At eight lanes a walker at six cycles a
       patch fills the FIFO only after about 1,500 patches
     - serious
     - The figure is taken at the output, between the L2 writes of the first
       and last bound records over at least 1,000 patches, for both blocks
     - bench ``test=workload`` of ``binner`` (5.0) and ``binner4`` (5.004 in
       run r30), and a ``[[fault]]`` in each configuration with a walker
       slowed on purpose, which the workload run catches (``signoff run
       --only faults`` of both configurations, and r30's sign-off)
   * - FL2
     - At one group every two cycles a rated 3x4 footprint takes eight walker
       cycles at four lanes. Rated patches five cycles apart find the FIFO
       empty but the walker busy, and the third reaches about 21 cycles, the
       fourth about 24. ``make latency`` measured only an idle walker
     - serious
     - ``tile_walker`` issues by bank parity (bank 0 on even cycles, bank 1 on
       odd ones), so a rated footprint takes four or five cycles. The
       18-cycle bound is stated for rated patches back to back as well,
       while no burst of granules holds the walker back
     - ``make unit-walker4`` (issue by bank parity in ``tile_walker``; 800
       back-to-back groups in 801 cycles), and ``make latency`` with rated
       patches sent back to back, for both blocks (15 cycles each in r30).
       The wait behind a 3x4 footprint off the grid is WF2
   * - FL3
     - ``eco/revision2.patch`` is applied without fuzz, and the lines of
       ``lite_regs.sv`` and the reference package that hold the block
       identifier are among its context lines. Editing them for 0x424E04
       breaks the revision-2 sources of both blocks
     - minor
     - The identifier is the ``BLOCK_ID`` parameter of ``lite_regs``, set by
       the wrapper ``binner4``, and the patched lines stay as they are
     - ``make rev2-source`` in CI, which applies the patch without fuzz, and
       ``ID`` read as 0x424E0402 in the bench of ``binner4``
   * - FL4
     - The specification said that a group can still issue with only eight
       chunks free. With more groups in flight at four chunks each, that
       figure and the credit figures differ at four lanes
     - minor
     - The interface note and the plan give the four-lane figures: credits
       for the groups of the last six cycles plus two, lane queues of eight,
       six groups unseen by the headroom flag, eight chunks free at the
       latest issue
     - bench ``test=pool`` and ``test=groups`` of ``binner4`` (r30), and the
       Murphi model of the two-bank lane (doc/models.rst)
   * - FL5
     - The abstract and its read-back look up the macro by the name
       ``binner``, so a build with top ``binner4`` stops at hand-off
     - minor
     - The flow scripts take the top module from each block's settings, for
       the hand-off views and their read-back as well
     - ``make handoff-check`` of ``binner4`` in run r30 (every view read,
       timing within 1.8 ps of sign-off)
   * - FL6
     - The spare-cell keep-outs are bins of r20's eight-lane congestion map
       and mark nothing on the smaller die
     - minor
     - ``binner4`` takes its keep-outs from its own first route
     - ``make congestion-map`` on ``binner4``'s first global route (no 10 um
       bin at 70% of any of M2 to M5, so no keep-out), and ``make
       spare-check`` of ``binner4`` in r30 (38 clusters, farthest register
       19.6 um)
   * - FL7
     - The entry for the ``LANES`` guard (CH4.11) and the README said that
       only eight lanes elaborate
     - minor
     - ``rtl/binner.sv`` stops elaboration for any ``LANES`` other than 4 and
       8, and both texts say which builds exist
     - elaboration of ``binner`` with ``LANES`` = 4 (``binner4``, r30) and
       with ``LANES`` = 6, which Verilator stops at the guard's ``$fatal``,
       CH4.11

Walk from the footprint
-----------------------

The walker's groups lay on each block's fixed grid, so a footprint off it
took more groups than the plan counted, and the listed figures were those of
one workload rather than the worst case. The change of the walk was read
against the requirements' rate and latency for footprints up to 3x4 wherever
they lie, and against the lane banks, the issue slots and the chunk order.
The fixes are in the RTL, the interface note (Tile lists, Latency and
throughput), the plan (Pipeline, Append lane, Four-lane block) and the tests
that each names. Run r34 is the layout of both blocks with the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - WF1
     - A 3x4 footprint at x0 equal to 2 or 3 modulo 4 and odd y0 is six groups
       of the fixed 4x2 grid, twelve walker cycles on ``binner``. A stream of
       them reads 11.995 cycles a patch against 5.0 in the bench on the RTL
       before the change, where the listed figure was the workload's 6.350
       at any tile offset
     - serious
     - ``binner`` steps 4x2 windows from the footprint's corner. Any 4x2
       window holds one tile of each lane, each lane works out its own tile
       and registers its bank address at the end of G, so a 3x4 footprint is
       two groups wherever it lies
     - bench ``test=workload``: a second pass of 1,100 such footprints, with
       ``patch_cycles`` the worse of it and the workload at any offset
       (5.004 on ``binner`` in r34's sign-off, 11.995 on the RTL before the
       change); ``make unit-walker`` (300 records off the grid in 1,495
       cycles)
   * - WF2
     - The walker takes the next record only while the current footprint's
       last group issues. The shortest patch, 3 points in one beat, comes two
       cycles after a footprint's last beat, three sooner than the 16-point
       patch that ``make latency`` sent behind it, so it waits longer: 25
       cycles on ``binner`` and 19 to 20 on ``binner4``, against 18
     - serious
     - The walks of WF1 and WF3 make every 3x4 footprint two groups on
       ``binner`` and four on ``binner4``
     - ``make latency``: 3-point and 16-point patches behind footprints at
       every offset, x modulo 4 and y modulo 2, in every lane and bank, 17
       cycles at worst on ``binner`` and 18 on ``binner4`` (r34). The same
       bench on the RTL before the change reads 25 and 20 cycles and fails
   * - WF3
     - On ``binner4`` a 3x4 footprint at odd y0 is three group rows, six
       groups. Windows from the footprint's corner in x as well would put
       tiles of both banks in one group whenever tx0 is odd, and the two
       banks read on opposite parities
     - serious
     - ``binner4`` keeps the 2-wide group columns of its fixed grid, whose
       bit 0 is the bank, and starts its group rows at the footprint's top
       row, so a footprint up to 3x4 is four groups in two columns of
       alternating banks. The dual-bank lane takes its row from the origin
       row and compares only ``ty1``
     - ``make unit-walker4`` (300 records off the grid in 1,495 cycles, issue
       by bank parity checked), ``make unit-dual-lane`` (origin rows of both
       parities, a group row above the footprint's top row fails the bench),
       bench ``test=workload`` of ``binner4`` (5.191 off the grid in r34's
       sign-off)
   * - WF4
     - The walk sets the order in which a patch's tiles take pool chunks, so
       the L2 image of a stream changes with it
     - minor
     - The interface note gives the walk and the chunk order of both blocks
       for a 3x4 footprint on the grid and off it. The reference package and
       the Python model follow the same walk
     - bench ``test=groups`` (both chunk orders, both blocks), the model's
       group tests (``make model-test``); the committed cases regenerate
       unchanged
   * - WF5
     - The lane's tile is now a sum of the origin and the lane's offset, on
       the path from the group register to the read-issue gate and the bank
       address
     - minor
     - The sum ends at a flop: the eight-lane lane registers the bank address
       at the end of G, and the dual-bank lane's R stage registers it as
       before
     - timing of r34's sign-off at every corner (setup and hold met on both
       blocks)
