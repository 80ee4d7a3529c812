Top placed: 3.1 ns short
========================

The top (``make mirror_engine-place``) reads the placed lane's abstract (LEF
and one Liberty a corner, each written in its own session) and the PHY's
views. The die follows from the column sum at 1.6:1: 3,824.64 x 2,390.22 um,
lanes at x 210.24 and 1,574.88 with a 60 um channel, a 302.4 um spine, a
350 um link column and the PHY at (3,254.56, 744.24) in R0 with its 25 um
keep-out and a routing blockage over it.

.. list-table::
   :header-rows: 1

   * - run
     - cells placed
     - setup WNS / TNS (ns), slow
     - failing endpoints
   * - first RTL, before timing repair
     - not recorded
     - -35.5 / -35,410
     - not recorded
   * - CRC as parity masks, before timing repair
     - not recorded
     - -11.4 / -34,178
     - not recorded
   * - same, after 1,000 repair moves
     - 117,474
     - -3.11 / -2,367
     - 5,152

The first run showed link_rx's and link_tx's frame CRC at -32 and -35 ns::

   u_link/u_link_tx/frame_crc[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.39   42.56  -35.17 (VIOLATED)

The serial CRC loop had mapped to chains of about 70 XOR gates. Written as
parity masks the update is 9 XOR levels, and those paths fell to about -1 ns.
The worst paths after repair::

   u_link/u_link_tx/stage1_word[131]$_DFF_PN0_/D   7.30  10.40  -3.11   lane FIFO read pointer, 32:1 mux, 2.6 mm of wire
   u_scheduler/desc_tag[13]$_DFFE_PP_/D            8.10  11.04  -2.94   stripe table, tag add, tracker select
   u_register_block/counters[150]$_DFFE_PN0P_/D    7.69  10.45  -2.75   reg_* at 4.7 ns, decode into the counters
   u_link/u_rx_fifo/empty$_DFF_PN1_/D              8.02  10.70  -2.68   read pointer, mux, partner_port decision, pop
   u_link/u_link_rx/frame_crc[20]$_DFF_P_/D        7.40   8.44  -1.03   frame state into the CRC select
   u_link/u_lane_fifo/rd_gray[2]$_DFF_PN0_/SCE     7.57   9.02  -1.45   scan_en to 23,000 flops (path delay group)

Diagnosis: the top has 86,427 cells against the plan's 20,000, so its logic
fills 71.6% of the core outside the lanes, halos and keep-out, and the
FIFOs' storage spreads far from the units that read it. Repair cannot close
paths that combine a 32:1 or 16:1 read multiplexer with a consumer's decision
and 2 to 3 mm of wire. A trial global route stopped with GRT-0229 (a vertical
edge over capacity, probably in the channel between the south lanes): about
12,400 cells stood in the 72 um strips above and below the lanes and 2,400 in
the channel, areas that only route out along their own length.

Next, each with the report line above that asks for it: a registered read
port in ``async_fifo`` (prefetch the head entry), a register stage between the
stripe and tracker lookups and the descriptor, the register port's request
registered at the pins before decode, a buffered and pipelined scan enable or
case analysis of ``scan_en`` in the functional constraints, a region for the
link near the PHY, and a larger die or fewer cells in the FIFOs (the outline
is re-derived from measured areas at RTL freeze). The top stays open against
the target of -0.43 ns.
