r19: make signoff of 13bd14a, a repeat of r18 from one commit
=============================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of ``13bd14a``
with an empty build folder at 8 threads, from 14:17 to 16:03, and the
checkout was not touched while it ran. Against r18's ``0a1fd65`` that commit
changes only the pending list and the run records, so it confirms that r18's
result rebuilds from one commit without the mid-run advance that r18 needed.

.. code-block:: text

   ECO: 341 cells added or resized
   ECO: pass 2
   SIGNOFF PASS binner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   rule 1: 2679 violations (clock trunks on M6 and M7; 1098 trunk nets)
   rule 2: 0 violations (padding beside scan flops and cells of five or more pins; 24276 padded cells)
   rule 3: 0 violations (reserved M7 tracks; 693 reserved tracks, database and build/binner/handoff/binner.lef)
   func   SS     hold         2.6          1.2         1.4
   HANDOFF CHECK PASS
   OWN CHECKS FAILED: rules

The figures that ``record`` wrote to ``runs/signoff.csv`` are identical to
r18's (the file did not change), and so are the ECO's cell count, the rule
counts, the skew (46.1 ps at SS, 30.9 ps at FF), SLVT (7.8%), utilization
(56.27%) and the hand-off read-back. The scan flush, the four-state check,
latency, clock slew and the floorplan check pass; ``rules`` fails on rule 1
alone, as in r18.
