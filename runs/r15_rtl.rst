r15: RTL changes for setup margin at placement
==============================================

We want 5% of the period, about 59 ps, of setup slack at SS on the placed
design with a buffer at every port, so that the clock tree, routing and the
ECO have room. We placed the frozen RTL with port buffers in, using
``make place`` into ``build/rtl-dev/base``, once with the flow of commit
``535a6db`` and again with that of ``6c1bc6c``. Both gave the same slack at
each of the 1,913 worst endpoints. The run ended with
``setup slack 2.5 ps``, and ``report_checks -format end`` with ``scan_en`` held
at 0 listed these endpoints first:

.. code-block:: text

   g_lane[2].u_lane.u_bank.u_macro/wd_in[98] (fakeram_256x128) 1091.00 1088.52    2.48 (MET)
   u_write.outstanding[6]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1112.13 1103.59    8.54 (MET)
   s_axis_tready (output)                671.00  656.47   14.53 (MET)
   pass_done_toggle$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1112.14 1084.49   27.65 (MET)
   clear_addr[3]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1111.53 1074.35   37.18 (MET)
   u_write.stage_data[90]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1116.72 1077.81   38.91 (MET)

The routed trial r14 adds what the clock tree and routing cost. Its sign-off
timing at SS put the write master's grant first:

.. code-block:: text

   slack max setup 0 -0.064170 u_write.stage_data[20]$_SDFF_PN1_/D record_free[2]$_SDFF_PN1_/QN
   slack max setup 0 -0.023385 u_write.u_stage_gate.u_cell/ENA u_write.outstanding[4]$_SDFF_PN0_/QN
   slack max setup 0 -0.013036 g_lane[1].u_lane.u_bank.u_macro/wd_in[122] cfg_chunk_log2[0]$_DFF_P_/QN

Causes
------

* The bank write data shift the link target and the cleared pointer by the
  chunk size. One ``cfg_chunk_log2`` register in pass control drove about 480
  shift selects in eight banks, through seven buffer levels, the last two on
  34 to 49 fF of wire.
* In the write master, the compare ``record_free != 4`` stood at the head of
  the grant, and each grant bit drove 191 select bits through three buffer
  levels. The stage data register also had the link granule mux behind the
  select.
* ``m_axi_bvalid`` (590 ps input budget) went into the carry chain of the
  outstanding count. Writing the count as a late select did not help, since
  synthesis shares the two adders back into one.
* ``lite_rst_n`` (500 ps) reached the clear address and the pass-done event
  through ``abort_now`` and ``state_next``.

Changes
-------

Commit ``6c1bc6c`` changes four RTL files. No pipeline stage moves, and the
latency, throughput and port behaviour stay as they were.

* Pass control keeps a chunk-size register for each lane. ``cfg_chunk_log2``
  becomes ``[LANES-1:0][2:0]`` at the boundary between pass control and the
  top, and the top wires element ``l`` to lane ``l``, whose ports do not change.
  The copies carry ``keep``, or synthesis merges them.
* The write master keeps ``record_waiting`` as a register, gives each 32-bit
  slice of the granule data a grant from its own copy of the priority mask,
  and forms the link granule at the W queue input. The B response is
  registered, and every reader of the outstanding count takes it net of that
  register. The full flag ahead of the stage clock gate is a register.
* The allocator holds the high pointer bits plus one in a register.
* Pass control steps the clear address on the state alone, and decodes the
  pass and abort ends without ``state_next``.
* ``binner`` stops elaboration for ``LANES`` other than 8.

Four placements on the way led to the final form. Per-lane copies of the clear
flag shared one reset mux in pass control, so ``rst_n`` reached the copies
beside the banks with 12.0 ps, and the clear flag stays shared. The late select of
``m_axi_bvalid`` gave 2.3 ps, for the reason above. One grant for all 128 data
bits still left the stage data at 45.1 ps and then 53.9 ps.

Results
-------

Placement of commit ``6c1bc6c`` into ``build/rtl-dev/final``, repeated from
the checkout into ``build/rtl-dev/commit`` with the same slack at every listed
endpoint, read with ``scan_en`` held at 0. Slack in ps at SS, worst endpoint
of each group:

.. list-table::
   :header-rows: 1

   * - path
     - frozen RTL
     - r15
   * - bank write data, every source
     - 2.5
     - 86.7
   * - from ``m_axi_bvalid``
     - 8.5
     - 289.8
   * - ``rst_n`` to ``s_axis_tready``
     - 14.5
     - 9.4
   * - ``pass_done_toggle``
     - 27.6
     - 196.0
   * - ``clear_addr``
     - 37.2
     - 294.3
   * - ``u_write.stage_data``
     - 38.9
     - 178.9
   * - ``abort_done_toggle``
     - 65.6
     - 196.0
   * - bank ``ce_in``
     - 97.6
     - 259.1
   * - ``u_write.u_stage_gate`` enable
     - 335.8
     - 469.7
   * - ``chunk_grant``
     - 281.0
     - 428.1
   * - decoder to ``u_bound.beat_xmax``
     - 170.5
     - 68.7
   * - worst with ``scan_en`` timed (flow report)
     - 2.5
     - 9.4
   * - worst ``scan_en`` path (SE pins)
     - 18.9
     - 25.1
   * - synthesized cells, flops
     - 50,108, 16,738
     - 50,735, 16,810
   * - placed cells, cell area
     - 52,002, 9,664.0 um2
     - 52,539, 9,726.3 um2

Every functional path except ``rst_n`` to ``s_axis_tready`` now has at least
68.7 ps. The bank write data lost the chunk-size path, and their worst source
is now the clear flag from ``pass_state`` (86.7 ps, 194.7 ps before). The
SRAM clock lead can take up to 80 ps of that after the clock tree.

The bench (``signoff run --only bench``), coverage and mutants, ``make
latency`` (15 cycles, limit 18), the model tests and cases, the three unit
benches and ``make xcheck`` all pass on this RTL. The ``make`` targets ran on
a copy of the checkout with the same RTL, to keep clear of shared build
folders. The bench gives 5 cycles a
patch with and without back-pressure. Coverage reaches 99.4% of lines and
99.2% of branches, and the mutant check catches 28 of 30 and 18 of 20, whose
four survivors are the ones in the verification note. ``make synth LANES=4``
and Verilator with ``-GLANES=4`` both stop with this message:

.. code-block:: text

   rtl/binner.sv:70:5: error: $fatal encountered: binner: LANES = 4 is not implemented, only LANES = 8

Open
----

* ``rst_n`` to ``s_axis_tready`` (9.4 ps) is a port-to-port path through one
  AND gate from the north edge to the west edge. It is left to the pin
  placement and the reset budget.
* The ``scan_en`` tree (25.1 ps) and the ``rst_n`` tree are left to the flow.
  Over our placements the worst ``rst_n`` endpoint ranged from 19.6 to
  152.9 ps, each time in the buffer tree of ``rst_n``.
* No clock tree, routing or sign-off timing was run on this RTL, and
  equivalence is left to the next sign-off run on its netlist.
