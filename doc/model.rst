Reference model
===============

The reference model (``model/binner_model.py``) computes what one pass of the
binner leaves in L2, from the pass's register writes and its stream beats. It
works at transaction level, with no clock. It follows the interface note
(doc/interface.rst) and nothing else, so that it can be held against the RTL
as a second reading of that note. It is plain Python 3.11 with no packages
beyond the standard library.

What it covers
--------------

We model every rule of a pass that decides the L2 image or a counter:

* the decoder's framing and its six malformed rules, with the discard through
  the next ``s_axis_tlast``,
* the bound of the valid points, the FP16 margin in 1/256 pixel, growth in
  18.8, the floor to whole pixels, cull and clamp against the tile origin and
  pass size,
* the bound record and its sequence number,
* the walk of each footprint in 4x2 windows from its corner, rows
  (``ty0``, ``ty0 + 2`` ...) outside and columns (``tx0``, ``tx0 + 4`` ...)
  inside, lanes in number order inside a group (``group_walk``),
* the three pending entries, data granules, links and pool chunks, handed out
  in group issue order and then lane order,
* the end-of-pass flush of every tile of the pass,
* ``PATCH_COUNT``, ``CULL_COUNT``, ``ERROR_COUNT``, ``RECORD_COUNT``, the final
  ``POOL_NEXT`` and the events ``PASS_DONE``, ``DECODE_ERR`` and ``OOM``.

Timing, the AXI4 and AXI4-Lite handshakes, the order of writes, ``ABORT``,
resets, ``POOL_UPDATE`` in mid-pass and ``AXI_ERR`` are not modelled. The
image does not depend on them.

Use
---

.. code-block:: python

   import binner_model as model

   config = model.Config(origin_x=-3, origin_y=-2, width=5, height=3,
                         list_base=0x1000, record_base=0x80_0000_0000,
                         chunk_log2=6, pool_end=4096)
   beats = model.patch_beats(7, points, bound=0x3E00, scale=0x6000)
   beats.append(model.end_of_pass_beat())
   result = model.run_pass(config, beats)

A beat is a pair ``(tdata, tlast)`` with ``tdata`` as a 256-bit integer, and a
point is ``(x, y, 1/w)`` in the raw 16.8 and 1.15 codes. A configuration can
also be built from register writes with ``Config.from_register_writes``, which
applies the field masks, sign extension and the ``CHUNK_LOG2`` limits, and
``Config.register_writes`` gives the writes back.

.. list-table:: Result of ``run_pass``
   :header-rows: 1

   * - Field
     - Contents
   * - ``image``
     - byte address to 128-bit value, for every write of the pass
   * - ``records``
     - bound records in sequence order, with the clamped box and tile rectangle
   * - ``granules``
     - every data, link and end granule with its tile, pointer and address
   * - ``groups``
     - every group of a patch with its tiles, the ``POOL_NEXT`` before it and
       the chunks it took
   * - ``packets``
     - the decoder's packets (patch, malformed with its reasons, end)
   * - ``patch_count``, ``cull_count``, ``error_count``, ``record_count``
     - the pass counters
   * - ``pool_next``
     - ``POOL_NEXT`` at the end of the pass
   * - ``events``
     - ``PASS_DONE``, ``DECODE_ERR``, ``OOM`` as raised
   * - ``pool_end_safe``, ``pool_end_hang``, ``stalls(pool_end)``
     - pool headroom, see below
   * - ``beats_used``, ``collisions``
     - beats up to the end-of-pass beat, addresses written twice
   * - ``lanes``
     - the lane count of the run, 8 or 4

``make model-test`` runs the unit tests in tests/model, which check the model
against values worked by hand from the interface note. ``make cases`` writes
the pass cases in tests/cases for the testbench (their format is given in
tests/cases/README.rst).

Pool headroom
-------------

Pool exhaustion only delays a pass, and the image is the same once
``POOL_END`` is high enough. The model therefore hands out chunks without a
limit and reports what the configured ``POOL_END`` would do.

The walker holds a group back while ``POOL_END - POOL_NEXT < 32``, seen in
registered copies. The copy of ``POOL_NEXT`` can miss the chunks of up to three
groups still in flight, so the model gives two figures:

* ``pool_end_safe`` is the ``POOL_NEXT`` before the last group plus 32. At or
  above it no group is ever held back, and ``stalls()`` is false.
* ``pool_end_hang`` is the ``POOL_NEXT`` three groups before the last plus 32.
  Below it the last group is held back whatever the timing, and the pass
  waits for ``POOL_UPDATE``.

Between the two, a stall depends on how closely the last groups follow each
other. ``OOM`` is reported when the configured ``POOL_END`` is below
``pool_end_safe``. The cases use ``POOL_END = pool_end_safe``.

Four lanes
----------

``run_pass(config, beats, lanes=4)`` gives the pass of the four-lane block
``binner4``. Only the walk, the chunk order and the headroom figures change.

* Tile (tx, ty) goes to lane ``tx%2 + 2*(ty%2)``, bank ``tx[1]`` of that
  lane, at bank address ``{ty[4:1], tx[5:2]}`` as at eight lanes.
  ``tile_place(tx, ty, lanes)`` returns the three.
* Each footprint is walked in 2x2 groups, group rows (``ty0``, ``ty0 + 2``
  ...) outside and the fixed grid's group columns (``tx >> 1``) inside, lanes
  in number order inside a group (``group_walk``). The bank of a group, bit 0
  of its column, is kept in ``Group.bank``.
* Chunks go by group in issue order and then by lane within a group. A
  stream that links several tiles of one 4x2 group can therefore take its
  pool chunks in another order than at eight lanes. Of the committed cases
  only ``chunks`` differs.
* The registered flag can miss the grants of six groups, so
  ``pool_end_hang`` is the ``POOL_NEXT`` six groups before the last plus 32.

The flush, records, counters and events are as at eight lanes.
``id_value(lanes, revision)`` gives the ``ID`` register: 0x424E0001 and
0x424E0002 at eight lanes, and 0x424E0402 at four lanes, which starts at
revision 2. ``gen_cases.py --lanes 4 DIRECTORY`` writes the pass cases with
their four-lane images, and the tests in tests/model/test_four_lanes.py check
the four-lane model against values worked by hand.

Decisions
---------

The interface note leaves a few points open. The model takes these readings.

* A malformed header that carries ``s_axis_tlast`` ends its own packet, so
  the next beat is taken as a header.
* The discard after a malformed header or a missing ``s_axis_tlast`` goes by
  position. A beat inside it with bit 37 and ``s_axis_tlast`` set is discarded
  like any other and does not close the pass, because the decoder cannot tell
  it from a point beat. Software that sends a malformed packet must still
  send a later end-of-pass beat.
* A header with several faults counts once in ``ERROR_COUNT``.
* ``PATCH_COUNT`` counts well-formed patches whether they are culled or not,
  so it equals ``CULL_COUNT + RECORD_COUNT`` once a pass ends with
  ``PASS_DONE``. After ``ABORT`` it also counts the patches that the abort
  dropped from the bound FIFO.
* ``POOL_END - POOL_NEXT`` is compared as a signed difference. A ``POOL_END``
  below ``POOL_NEXT`` holds every group back rather than wrapping. Every group
  of a patch is checked, including a group that takes no chunk.
* The ``CHUNK_LOG2`` limits apply to bits [2:0] of the write data, so a write
  of 7 stores 6 and a write of 8 stores 3.
* Record addresses wrap at 2^40 like list addresses.
* Beats after the end-of-pass beat belong to no pass and are left out
  (``beats_used``). A stream without an end-of-pass beat gives no flush and
  no ``PASS_DONE``.
* The note says that every write of a pass goes to its own address. That holds
  only when software keeps the record area clear of the list area up to
  ``POOL_END``, so the model lists any address written twice in
  ``collisions`` instead of assuming it.
