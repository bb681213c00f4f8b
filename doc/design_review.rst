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
     - bench ``test=workload`` and ``test=backpressure``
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
     - message and lane pipeline models, bench ``test=pool`` and
       ``test=backpressure``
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
     - After ``ABORT`` the decoder accepts and discards beats through the
       end-of-pass beat, unless it has arrived. The stream's sender is reset
       with ``rst_n``
     - bench ``test=abort``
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
