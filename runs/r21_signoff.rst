r21: spare cells and the revision field, first full run
=======================================================

r21 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone under
/work, the first full run with the spare-cell clusters and the tie-based
revision field. It stopped twice in the flow, and each stop was fixed by a
commit before the same clone ran on:

* global routing (commit ``281f559``): after ``repair_design`` and setup
  repair inside ``-start_incremental``, the incremental router lost an edge's
  usage. Fixed in ``5b81ef6``, which started a new clone::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (116, 165) usage=65532 limit=3300
    Hold repair stopped: GRT-0228

  The repairs now work on the routed estimate alone and the repaired netlist
  is routed again in full. On r21's clock-tree database that gave setup
  +16.4 ps and hold +0.6 ps at the stage's report (r20: +12.9 and +4.8 ps).
* the finish stage (commit ``5b81ef6``): ``connect_supplies`` lives in
  setup.tcl, which finish.tcl does not load. Fixed in ``d437d80``; the same
  clone was pulled and ``make signoff`` ran again. Synthesis ran again because
  the bench's plusargs in design.json had changed, gave a byte-identical
  netlist, and every stage up to the ECO kept its content stamp, so the run
  went on at the finish stage.

Results
-------

The sign-off command passed; two own checks failed::

    SIGNOFF PASS binner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    skew func  slow clk      16726 sinks, insertion  294.8 ps ( 242.5 to  327.7), skew  85.1 ps, limit 80: FAIL
    rule 1: 14 violations (clock trunks on M6 and M7; 43 trunk nets)
    OWN CHECKS FAILED: skew rules

.. list-table::
   :header-rows: 1

   * - figure
     - r20
     - r21
   * - setup at SS
     - +27.0 ps
     - +60.3 ps
   * - hold at SS / TT / FF
     - +10.9 / +7.8 / +5.0 ps
     - +0.2 / +3.9 / +3.1 ps
   * - core skew at SS (own check, limit 80 ps)
     - 47.8 ps
     - 85.1 ps
   * - rule 1 / 2 / 3
     - 0 / 0 / 0
     - 14 / 0 / 0
   * - power at the workload, TT (estimate)
     - 59.16 mW, clock 3.84 mW
     - 59.23 mW, clock 3.94 mW
   * - IR drop (estimate)
     - 1.46%
     - 1.56%
   * - SLVT share
     - 8.9%
     - 7.8%
   * - placed cells
     - 58,273
     - 60,058
   * - utilization, final
     - 56.27% starting
     - 59.39% with the spares, 59.05% without

The spare check read 49 clusters, 1,076 cells (1.80% of the core cells,
133.8 um2), 94 spare flops on ``clk`` and 4 on ``lite_clk``, every register
within 20.3 um of a cluster (limit 25 um), and all eight revision pairs by
name. The scan flush passed on 48 chains with 16,916 flops, the four-state
check in both reset orders, and latency at 15 cycles.

Causes
------

* **Skew.** The tree builder hung ``u_expand.u_entry_gate`` on a level-3 net
  (``clknet_3_0__leaf_clk``), one level above the leaves, so its 19 registers
  arrived 47 ps ahead of the median gated branch. The tree stage already
  read 81.9 ps. Fix (``f707a79``): a gate more than 30 ps ahead of the median
  and not on a leaf net moves to the nearest leaf net. On r21's tree database
  the earliest branch went from 281.2 to 293.8 ps and the skew at SS from
  81.9 to 69.1 ps.
* **Rule 1.** Both trunks of ``clkbuf_2_2_0_clk`` (input on
  ``clknet_1_1_0_clk``, output on ``clknet_2_2_0_clk``) jog on M4 and M5 up to
  1.2 um from their pins. The buffer's pins (y 153.117 to 153.333 um) lie
  under the M6 VDD strap (153.033 to 153.321 um), with the VSS strap just
  below, so neither via stack can land on M6 inside its window. The trunk
  repair routed both again and left them out of their windows. A trial that
  moved every clock cell with a trunk pin under an M6 strap did not converge
  (about 20 pins stayed under a strap after eight rounds). Moving only
  buffers between two trunks, by whole rows (``3617e51``), found 11 on r21's
  placement, left 3 under a strap after eight rounds, and the trunk pass and
  repair then left 0 trunks outside their windows.
* **Hold.** The ECO passes accept 2 ps on their own extraction
  (``eco_hold_floor``); sign-off read 0.2 ps at SS. The hold repair at
  global routing now runs without incremental routing and left +0.6 ps,
  against +4.8 ps in r20, so the ECO starts further down.

Revision 2 trial on r21
-----------------------

``eco/stage.tcl`` ran on r21's routed database in a build folder of its own
(about 12 minutes at 8 threads): 32 spare cells of ``spare_lite00`` and
``spare_lite01`` used, 67 nets changed and routed with 0 violations, every
other net held. The first attempt stopped in the router on spare outputs
that never had a net and so had no access point::

    [WARNING DRT-0215] Pin spare_lite00_nand3x1_0/Y not covered by guide.
    [ERROR DRT-0218] Guide is not connected to design for net rev2_read_top_words_n

Pin access is now worked out before the nets are held; run on the held copy
the write-back crashed in ``dbITerm::setAccessPoint``.

``signoff run signoff/binner_rev2.toml --only equiv,frozen,structure``
passed: the netlist is equivalent to the resynthesised revision-2 RTL, and
the frozen check read 0 cells added, removed, resized or moved, 67 nets
rerouted, and no change on V7, M8, V8, M9 and V9. The other checks failed::

    fail slew/func/SS: 65 pins over; worst spare_lite00_nand3x1_0/A 0.5056 ns (at most 0.32)
    fail setup/func/SS: -0.01141 ns (at least 0), lite_rst_n to u_pass.u_error_gate.u_cell_clone_1/ENA

The address nets run from the north-edge pins to the registers, 150 to
166 um in r21, and grew to 175 to 186 um when routed again with every other
net held (one bit from 4.6 to 171 um). The spare plan therefore gained two
``lite_clk`` clusters beside the address pins (``e0c4edb``), and the ECO now
builds each response bit there from port nets alone.

Not run in r21: the revision-2 bench, coverage and mutants on the layout,
and any release run.
