r15: scan_en timed in the shift mode and in the flow
=====================================================

Until r14 no sign-off run timed ``scan_en``. The functional constraints hold it
at 0 and the shift constraints held it at 1, so the case value cut every path
from the port to the scan flops' SE pins and to the clock gates' test enables.
The flow's own session freed the port but set a false path on its setup, with a
comment that left setup to the shift mode, which never timed it.

Fix
---

* ``constraints/shift.sdc`` sets no case value. ``scan_en`` keeps its tester
  budget (3,000 ps of the 10 ns shift period, as every other shift port), and
  the clocks reach the registers through the gates.
* The flow (``after_sdc`` in ``flow/setup.tcl``, ``resume`` in
  ``flow/corners.tcl`` and the port budgets in ``flow/cts.tcl``) drops the
  false path. It times ``scan_en`` with the functional input delay of 352.8 ps
  at the 1,176 ps period, which is tighter than the shift mode, so a tree that
  passes the flow passes the shift mode.
* The fanout limit of 32 on ``scan_en`` in placement stays. It makes the
  resizer build a buffer tree for the 16,900 loads instead of a chain of slew
  buffers. It only tightens the design and hides no path from sign-off.

Both SDC files were read again against the interface note (clock periods,
the divided ``lite_clk`` with aligned edges, uncertainty, derates and every
port budget by interface). No other constraint was found to be looser than the
specification.

Timed paths
-----------

The r13 routed database was timed with the new ``shift.sdc`` and sign-off's
r13 parasitics, one corner to a session. One SE pin of a scan flop and one
clock gate's test enable, and the worst path of each group at SS:

.. code-block:: text

   max_delay/setup group clk (SS)
   beat_data[184]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)                  10235.15 4074.27 6160.88 (MET)
   g_lane[0].u_lane.g_entry[5].u_granule_gate.u_cell/SE (ICGx1_ASAP7_75t_R) 10054.62 4141.54 5913.08 (MET)

   min_delay/hold group clk (FF)
   beat_data[184]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)                    239.00  497.53  258.53 (MET)
   g_lane[0].u_lane.g_entry[5].u_granule_gate.u_cell/SE (ICGx1_ASAP7_75t_R)  120.79  548.45  427.66 (MET)

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_regs.u_read_gate.u_cell (rising clock gating-check end-point clocked by lite_clk)
        8   49.58 3445.40 ^ scan_en (in)
        ...
       30  154.64 4076.97 ^ fanout849/Y (BUFx2_ASAP7_75t_L)
            15.39 4092.37 ^ u_regs.u_read_gate.u_cell/SE (ICGx1_ASAP7_75t_R)
               6049.11   slack (MET)

The r13 tree of ``scan_en`` is 697 ps deep at SS from the port to that gate,
which the shift mode absorbs with 6 ns to spare. With the functional budget of
the flow (352.8 ps input delay, 1,176 ps period, 35 ps uncertainty and a 97 ps
gate setup) the same tree would leave no slack. The flow now has to build a faster tree, and
the placement of r15 shows it within budget (worst ``scan_en`` endpoint +18.9 ps
at placement).
