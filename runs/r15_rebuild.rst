r15: rebuild with port buffers, chains kept to one half and scan_en timed
========================================================================

One rebuild of the frozen RTL (synthesis from commit ``535a6db``, clock tree
and routing from ``240ad6d``) into ``build/binner``, routed with no ECO and
signed off once with ``--out build/signoff/r15``. It judged four script
changes on the whole block: port buffers at every data port, scan chains cut
from the north and the south half separately, ``scan_en`` timed in the flow,
and the M7 tracks beside each reserved track closed after the grid.

.. code-block:: text

   [INFO RSZ-0027] Inserted 375 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 252 BUFx2_ASAP7_75t_L output buffers.
   Closed 1385 M7 tracks beside the reserved ones
   5_1_grt setup: worst slack max 11.5
   5_1_grt hold: worst slack min 4.1
   Detailed route: 0 violations
   SIGNOFF FAIL binner (not signed off): 25 passed; failed: rtl, slack, electrical, record

The ``rtl`` failure is of the run, not of the layout. The RTL of the
checkout had moved on to the restructured write master and pass control
(``6c1bc6c``) while this netlist was built from the frozen RTL, so 86
registers' next states differed. ``record`` failed because the endpoint count
grew with ``scan_en`` timed in shift mode (87,083 against 70,176 recorded).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r15
   * - ports meeting logic without buffer
     - 115
     - 0
   * - setup WNS at SS, func (ps)
     - +1.8
     - -6.0 (2 endpoints, ``record_free[2]`` to ``u_write.stage_data[19]``)
   * - hold WNS at FF (ps)
     - -0.9 (an SI hop from lane 3 to lane 7)
     - -7.3 (``u_expand.mul_parts[34]`` to an SI pin of lane 0)
   * - hold WNS at SS / TT (ps)
     - met
     - -3.2 / -0.8 (``scan_in`` ports to their first SI pin)
   * - slew misses at SS
     - 93 (worst 380 ps)
     - 71 (worst 411 ps)
   * - rule 1 shapes on ``5_route``
     - 3,459
     - 6,983 on 1,264 trunk nets
   * - rule 3 on ``5_route``
     - 0 with the rule's corrected via geometry
     - 0
   * - shift-mode endpoints timed
     - 34,834 (scan_en held at 1)
     - 51,741

No hold miss of r15 crosses between the halves, so the chain split did what it
was meant to. The misses left are a few picoseconds on SI pins and
``scan_in`` ports, work for the ECO on extracted parasitics.

The closed beside-tracks doubled rule 1, as in r14. The rule report had
counted each via by its outline over every layer, 54 nm wide, but a VIA67 or
VIA78 pad is 32 nm wide on M7 (``VIA67 M7 (-16, -27, 16, 27)`` in the
technology), so a pad on the track beside a reserved one ends exactly at the
rule's 48 nm keep-out. With the rule measuring each layer's own box, r13
already had no rule 3 fault. The closure was taken out again (``b2ed018``).
The setup miss is the write master path that the restructured RTL shortens.
