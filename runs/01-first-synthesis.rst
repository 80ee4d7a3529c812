First synthesis: SOURCES and the cell counts
============================================

Both levels were synthesized at full size from the first RTL. The lane was
counted three ways: a plain Yosys run (``synth -flatten``, ``abc -D 8695``
against the slow library, SRAMs as black boxes) at each accepted value of
``SOURCES``, and the project's flow (``make parity_lane-synth``: hierarchical
synthesis, ``ABC_AREA = 1``) at 4. The top was counted with the flow, the lanes
and the PHY as macros. Counts are before scan, repair and the clock tree.

.. list-table:: Lane
   :header-rows: 1

   * - ``SOURCES``
     - plain Yosys cells
     - flops
     - cell area (um2)
   * - 3
     - 7,882
     - 963
     - 122,929
   * - 4
     - 10,328
     - 1,151
     - 157,258
   * - 5
     - 12,775
     - 1,339
     - 191,601

The flow gives 17,093 cells at ``SOURCES = 4`` (15,841 without the buffers
that ABC leaves, which the floorplan removes), 1,711 flops and 15 clock gates.
Yosys's own run merges matrix bits that hold the same function of the
coefficient (29 of 64 per matrix are distinct), and the flow's hierarchical run
keeps more of them.

.. list-table:: Top (flow, ``SOURCES = 4``)
   :header-rows: 1

   * - unit
     - cells
   * - lane FIFO (32 x 256, core to tx)
     - 23,959
   * - receive FIFO (16 entries, rx to core)
     - 14,441
   * - data FIFO (16 x 256, core to tx)
     - 12,597
   * - ``link_tx``
     - 7,741
   * - ``link_rx``
     - 6,887
   * - ``completion_tracker``
     - 4,361
   * - stripe table, replay table, scheduler, lane reader
     - 8,308
   * - ``register_block``, ``ingest``, ``partner_port`` and the rest
     - 8,138
   * - total
     - 86,432

The first synthesis of the top gave 94,285 cells; the CRC written as parity
masks (a balanced XOR tree a bit instead of a 256-step chain) took it to 86,432.
About 23,400 of the cells are flops, 17,400 of them FIFO storage.

Decision
--------

``SOURCES`` stays at 4. The count alone points the other way, and which way
depends on the count: on the plain Yosys count 5 is nearest to the planned
13,500 cells a lane (12,775), and on the flow's count 3 would be (about 12,900
scaled from 17,093). But a full-stripe write is four segments and the
throughput goal is stated for it, so 3 would cut function, and 5 would add a
bank and a third pin channel to every lane (design review R9) for a source
that no stripe uses.

The size is still off, and it is the top that is off. The plan estimated the
top at 20,000 cells (the locked limit allows 40,000, and synthesis may hold 1.5
times that); the flow gives 86,432, because the transmit and receive FIFOs are
built of flip-flops behind 16:1 and 32:1 read multiplexers (51,000 cells,
59% of the top). The corrected size is therefore about 86,000 cells for the top
and 17,100 for each lane, about 155,000 in all before scan and repair, against
the planned 74,000. Nothing was padded or cut. The ``size`` check of the top
stands in ``signoff/pending`` with this figure.
