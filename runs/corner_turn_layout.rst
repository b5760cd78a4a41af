Corner-turn layouts
===================

With one fixed layout (slot t, block g) the next ensemble's transmit 0 of
group g had to wait for group g's own read, so an ensemble took 8.3 cycles
per gate at two lanes and a beamformer at one beat every three cycles was
held back. The RTL of commit df4b544 writes run (g, t) to slot (g + t) mod 4,
at block g and block t in alternate ensembles, so that transmit t of the next
ensemble takes the words that the read of group t frees.

The bench was run with ``signoff run signoff/oamaru_tdi.toml --only bench``
on the fixed layout (commit 64e64d6) and on df4b544::

    64e64d6  FIGURE sustained_cycles_per_gate 8.312
    64e64d6  FIGURE paced_stall_cycles 2031
    df4b544  FIGURE group_cycles_per_gate 6.000
    df4b544  FIGURE sustained_cycles_per_gate 6.094
    df4b544  FIGURE first_estimate_latency 38
    df4b544  FIGURE paced_stall_cycles 0

The read words come out of the memory in slot order. The first version of the
change turned all 512 bits into transmit order in the corner turn, a 4:1
multiplexer for every bit. The flow's synthesis and placement
(``make flow-place``, 6 threads, ``build/flow_lead``) counted its cost, and
the version that was kept lets each lane pick its words by slot instead,
with registered one-hot selects loaded one item ahead:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells (tie cells not counted)
     - Cell area (um2, tie cells included)
     - Placed setup slack at 8.333 ns
   * - Fixed layout, 64e64d6
     - 32,951
     - 703,817
     - +0.34
   * - Rotation in the corner turn (not committed)
     - 35,394
     - 725,159
     - not recorded
   * - Selection by slot in the lanes, df4b544
     - 33,743
     - 712,335
     - +0.15

The macros' pin edges also moved, so that each lies 1 um inside a tile of the
global router (7.2 um). Before, the south column's pin edge sat exactly on a
tile boundary and the north ones 2.5 to 4.1 um inside, and the overflow that
the global route of the previous placement could not remove was all in tiles
of zero horizontal capacity just inside a macro's pin edge, for example::

    violation type: Horizontal congestion
        srcs: net:u_corner_turn.u_bank_s3_p0.read_data\[63\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (878.4000, 475.2000) - (885.6000, 482.4000) on Layer -

The placed slack of df4b544 is 0.19 ns lower than before. The worst paths
were not read at placement; the clock tree run on the frozen outline reads
them.
