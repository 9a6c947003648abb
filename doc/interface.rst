EGID interface
==============

This is what a chip integrator and a verification engineer see of one EGID
copy (``egid``) and of its hardened tile (``egid_tile``). The functional
rules behind the outputs are in the specification. All streams are
valid-qualified and have no backpressure.

Copy ports
----------

================================ ===== ====== ======= =========================================================
Port                             Dir   Width  Edge    Meaning
================================ ===== ====== ======= =========================================================
``clk_core``                     in    1      north   core clock, 1.06 GHz
``pclk``                         in    1      north   APB clock, 100 MHz, asynchronous to ``clk_core``
``rst_core_n``                   in    1      north   core reset, active low, asynchronous at the pin
``presetn``                      in    1      north   APB reset, active low, asynchronous at the pin
``xtal_data``                    in    600    south   one row of 60 crystals, column p in bits [10p+9:10p]
``xtal_valid``                   in    1      south   the row is present
``xtal_start``                   in    1      south   with ``xtal_valid``: row 0 of a crossing
``trk_data``                     in    32     south   track word
``trk_valid``                    in    1      south   ``trk_data`` holds a track
``cand_data``                    out   48     north   candidate word
``cand_valid``                   out   1      north   six consecutive cycles per accepted crossing
``apb_psel``                     in    1      north   APB3 select
``apb_penable``                  in    1      north   APB3 access phase
``apb_pwrite``                   in    1      north   APB3 write
``apb_paddr``                    in    12     north   byte address
``apb_pwdata``                   in    32     north   write data
``apb_prdata``                   out   32     north   read data
``apb_pready``                   out   1      north   1 out of reset (no wait states), 0 in reset
``apb_pslverr``                  out   1      north   error: unmapped address or write to a read-only register
``west_in_xtal``                 in    20     west    halo group ``xtal`` from the western copy
``west_in_mask``                 in    4      west    halo group ``mask``
``west_in_sat``                  in    20     west    halo group ``sat``
``west_in_tower``                in    14     west    halo group ``tower``
``west_out_xtal`` ...            out   58     west    the same four groups to the western copy
``east_in_*``, ``east_out_*``    both  58     east    the same groups for the eastern copy
``scan_en``                      in    1      north   scan shift enable
``scan_in``                      in    9      north   chains 0 to 7 (core), chain 8 (``pclk``), over tile 0
``scan_out``                     out   9      north   over tile 11; low while ``scan_en`` is low
================================ ===== ====== ======= =========================================================

``west_out_X`` faces ``east_in_X`` of the western copy and sits at the
same offset on the west edge as ``east_in_X`` does on the east edge. Where
no copy abuts, the inputs are tied to 0.

Tile ports
----------

================================ ===== ====== ======= =========================================================
Port                             Dir   Width  Edge    Meaning
================================ ===== ====== ======= =========================================================
``clk_core``                     in    1      north   clock pin, middle of the north edge
``rst_core_n``                   in    1      north   synchronous core reset from the top's reset tree
``tile_index``                   in    4      north   tile number 0 to 11, tied by the top
``xtal_data``                    in    50     south   row r of the tile's five columns, in cycle r + 1
``xtal_valid``                   in    1      south   row r is present, in cycle r + 2
``xtal_start``                   in    1      south   row 0 of an accepted crossing, in cycle 2
``cfg_load``                     in    1      north   with ``xtal_start``: this crossing loads the settings
``cfg_seed_thr``                 in    10     north   seed threshold
``cfg_shape_k``                  in    8      north   shape constant, Q0.8
``cfg_match_deta``               in    4      north   match window in eta
``cfg_match_dphi``               in    4      north   match window in phi
``cfg_cone_deta``                in    4      north   cone window in eta
``cfg_cone_dphi``                in    4      north   cone window in phi
``cfg_trk_qual``                 in    4      north   minimum track quality
``cfg_trk_iso``                  in    14     north   track isolation limit
``cfg_tower_iso``                in    14     north   tower isolation limit
``rho_value``                    in    14     north   rho, latched in cycle ``ISO_LATCH_CYCLE``
``trk_data``                     in    32     south   track word to store
``trk_write``                    in    1      south   write ``trk_data`` into ``trk_slot`` of ``trk_bank``
``trk_slot``                     in    4      south   slot 0 to ``TRACK_SLOTS`` - 1
``trk_bank``                     in    1      south   bank, the parity of the accepted crossing
``trk_clear``                    in    1      south   empty every slot of ``trk_bank``
``tower_out_data``               out   14     north   each own tower sum, once a crossing
``tower_out_valid``              out   1      north   ``tower_out_data`` holds a tower
``chain_in_data``                in    48     west    candidate word from the western tile
``chain_in_valid``               in    1      west    six consecutive words a crossing
``chain_out_data``               out   48     east    candidate word to the eastern tile
``chain_out_valid``              out   1      east    six consecutive words a crossing
``west_in_*``, ``west_out_*``    both  58+58  west    halo groups
``east_in_*``, ``east_out_*``    both  58+58  east    halo groups
``scan_en``                      in    1      north   scan shift enable
``scan_in``                      in    8      north   at the north-west corner
``scan_out``                     out   8      north   at the north-east corner
================================ ===== ====== ======= =========================================================

The settings are stable from the start of a crossing that carries
``cfg_load`` for ``CFG_HOLD_CYCLES`` (48) cycles. Tile 0's chain input
comes from the top, with six empty words starting in cycle
``CHAIN_START_CYCLE``.

Halo timing
-----------

Tiles and copies run in lock-step, so each halo group carries the same cycle
on its input and its output. Cycles count from the crossing's start at the
copy's south port, for row ``r`` and center row ``c``.

========== ========== ============================================ ==========
Group      Bits       Content                                      Cycle
========== ========== ============================================ ==========
``xtal``   [19:0]     row r, [9:0] the column nearest the edge     r + 3
``mask``   [3:0]      seed flags of row c                          c + 7
``sat``    [17:0]     summary of row c                             c + 11
``sat``    [18]       primary flag of row c                        c + 13
``sat``    [19]       joined flag of row c                         c + 14
``tower``  [13:0]     tower t                                      13 + 5t
========== ========== ============================================ ==========

``tower_out_data`` carries tower t in cycle 13 + 5t too. A local maximum one
row below a seed always lies more than two columns from it, so the seed
decision of row c needs only the seeds of row c - 2, and the ``mask`` inputs
are registered at the port. The claim loop between tiles therefore has two
cycles, not one.

Registers
---------

The registers are 32 bits wide at word addresses. Bits not listed read as
0 and ignore writes. An access to an unlisted address, or a write to a
read-only register, completes with ``apb_pslverr`` high and has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - [31:0]
     - 0xE61D0106
     - 0xE61D01 followed by ``TRACK_SLOTS``
   * - 0x004
     - ``CTRL``
     - RW
     - [0] COMMIT
     - 0
     - write 1 to commit the staging registers; reads 0
   * -
     -
     -
     - [1] BUSY
     - 0
     - read-only: 1 from the access after a commit write until the set has
       reached the core and the handshake is idle again, 5 ``pclk`` cycles
       later while the core runs out of reset (5 cycles after a commit that
       waits is sent), and while the defaults after ``presetn`` or the
       answer to a core reset's request are in flight. A core reset holds a
       transfer until the core has left reset.
   * - 0x008
     - ``SEED``
     - RW
     - [9:0]
     - 16
     - ``SEED_THR``
   * -
     -
     -
     - [23:16]
     - 205
     - ``SHAPE_K``
   * - 0x00C
     - ``MATCH``
     - RW
     - [3:0]
     - 2
     - ``MATCH_DETA``
   * -
     -
     -
     - [7:4]
     - 3
     - ``MATCH_DPHI``
   * -
     -
     -
     - [11:8]
     - 6
     - ``CONE_DETA``
   * -
     -
     -
     - [15:12]
     - 8
     - ``CONE_DPHI``
   * -
     -
     -
     - [19:16]
     - 1
     - ``TRK_QUAL``
   * - 0x010
     - ``ISO``
     - RW
     - [13:0]
     - 80
     - ``TRK_ISO``
   * -
     -
     -
     - [29:16]
     - 200
     - ``TOWER_ISO``
   * - 0x020
     - ``CROSSINGS``
     - RO
     - [31:0]
     - 0
     - accepted crossings
   * - 0x024
     - ``TRACKS_DROPPED``
     - RO
     - [31:0]
     - 0
     - tracks beyond the slots or outside every window
   * - 0x028
     - ``REJECTED``
     - RO
     - [31:0]
     - 0
     - starts that were not accepted
   * - 0x02C
     - ``ROW_ERRORS``
     - RO
     - [31:0]
     - 0
     - missing rows and rows outside a crossing

``SEED``, ``MATCH`` and ``ISO`` read back the staging values. The counters
read back the latest snapshot from the core.

Where requests meet
-------------------

=============================================================== ============================================================
Case                                                            Outcome
=============================================================== ============================================================
commit while a transfer is in flight                            waits (``BUSY`` stays 1), sent 6 ``pclk`` cycles after the transfer in flight, while the core runs out of reset, with the staging values held at that edge
commit waiting behind a transfer when a core reset ends         the first accepted crossing may use the set in flight or the waiting one
write to a staging register during a transfer                   the set in flight is unchanged; the write goes out with a waiting commit if it completes before that commit is sent, else at the next commit
two commits reach the core before a crossing starts             the later replaces the earlier, which no crossing used
a set arrives while the previous one is loading (48 cycles)     it stays pending and is applied at the next start after the 48 cycles
APB access while ``presetn`` is low                             not accepted (``apb_pready`` low); completes in the first cycle after reset
APB access while ``rst_core_n`` is low                          settings: normal; counters: the last snapshot
status read while a snapshot arrives                            the old or the new snapshot, each register whole
status read after a core reset ends                             the snapshot before the reset or one after it, each register whole; while ``pclk`` runs, the counts after the reset are loaded within 10 ``pclk`` cycles of the logic leaving reset
crossing start less than 26 cycles after an accepted start      dropped, counted in ``REJECTED``; its row belongs to the running crossing
feed or track input in cycles 0 to 3 after a core reset         ignored, not counted
crossing start in cycles 4 to 63 after a core reset             dropped, counted in ``REJECTED``
a row missing inside a crossing                                 read as zeros, counted in ``ROW_ERRORS``
a valid row outside a crossing                                  ignored, counted in ``ROW_ERRORS``
more tracks in a window than ``TRACK_SLOTS``                    the first ``TRACK_SLOTS`` are kept, the rest counted in ``TRACKS_DROPPED``
a track outside every window                                    dropped, counted in ``TRACKS_DROPPED``
an event in the cycle a counter's snapshot is taken             counted in the snapshot if it came before that cycle's edge
=============================================================== ============================================================
