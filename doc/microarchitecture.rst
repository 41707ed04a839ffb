Yampa-ROB microarchitecture
===========================

This page splits the block into its RTL units and fixes the signals and cycle
timing between them. The external behaviour is in the interface
specification; the floorplan and clocking are in the plan.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - unit
     - work
   * - D0
     - 0
     - dispatch
     - ``disp_*`` registered, one-group skid buffer, ``disp_ready`` from a
       register
   * - D1
     - 1
     - rename
     - alias lookup of eight sources with each producer's written bit,
       same-group overrides, allocation of the tail group, alias update,
       destination macro write; the result goes to the D2 register, or to
       the rename buffer when D2 holds
   * - D2
     - 2
     - operand
     - result cache lookup, ARF read, bank arbitration from the written
       bits that rename carried, one read a bank a cycle from the write
       queue or the operand macro, writeback snoop into the capture
       registers
   * - D3
     - 3
     - operand
     - macro read data, bank crossbar, choice of capture register, macro
       data or snooped writeback into the ``opnd_*`` registers
   * - out
     - 4
     - operand
     - ``opnd_*`` driven from registers
   * - W1
     - ``W+1``
     - writeback
     - ``wb_*`` registered at the east edge, entry judged, queue push,
       written bit set; the taken writebacks are registered once more and
       inserted into the result cache at the end of ``W+2``
   * - Q
     - ``W+2`` on
     - write queue
     - one drain a bank a cycle into both copies, done bit and code set,
       credit returned
   * - R0
     - ``t``
     - retire
     - run of done entries of the head group, reads of the retirement
       copies and the destination macro, head advance
   * - R1
     - ``t+1``
     - retire
     - ARF write, alias clear, ``ret_*`` registers loaded, flush

D1 runs in a cycle only when the rename buffer is empty at its start, so a hold
in D2 stops D1 one cycle later from a register and never gates the alias
update. A group in D2 with ``k`` reads on one bank stays ``k-1`` extra cycles.
The written bits come with the group from rename, which keeps one for each
alias entry and snoops the writebacks while the group waits. From the first D2
cycle on, the snoop of the registered writebacks in every D2 and D3 cycle
keeps the ready rule exact. The snoop takes every presented writeback, the
lowest bus first, without the judgement: the producer that an operand waits
for is in flight and not yet written, so its first writeback is always
taken.

The result cache and the ARF are read only in the first D2 cycle. Each capture
register takes its operand's ARF value, cache hit or snooped writeback in that
cycle and keeps it for the rest of the hold, so a cache line that is replaced
or invalidated while the group waits changes nothing. Later D2 cycles load a
capture register only from its bank read or from a snooped writeback of an
operand that is still not ready.

Reuse of a retired group
------------------------

The reuse lag is counted in groups, not cycles, so bank-conflict holds cannot
shorten it. Rename allocates a group only while fewer than ``MAX_GROUPS`` (56)
are in flight. When group ``X`` retires, the head has passed it, so the tail is
at most ``X+57`` and every group renamed before that retirement is at most
``X+56``. ``X`` is allocated again as ``X+64``, at least seven groups after the
youngest of them. Renamed groups leave in order, and at most three sit between
D1 and ``opnd_*`` (rename buffer, D2 and D3), so every group renamed before
``X`` retired has finished its cache lookup, bank reads and snoops before ``X``
is allocated again and its lines, done and written bits are cleared.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``yampa_rob``
     - top: units, nine macro wrappers, reset synchronizers, tied scan
       outputs
   * - ``yampa_rob_pkg``
     - sizes and constants
   * - ``yampa_rob_dispatch``
     - D0 register and skid buffer
   * - ``yampa_rob_rename``
     - alias table, overrides, tail pointer and full check, rename buffer,
       D2 register, destination macro write
   * - ``yampa_rob_operand``
     - D2 and D3, capture registers, ``opnd_*`` registers, conflict events
   * - ``yampa_rob_result_cache``
     - lines, LRU order, eight lookups, four inserts, group invalidation
   * - ``yampa_rob_writeback``
     - W1 registers, entry judgement, error events
   * - ``yampa_rob_write_queue``
     - one bank's queue, forwarding lookups, drain, credit return
   * - ``yampa_rob_status``
     - slot-valid, done, written and code bits of 256 entries, group live
       bits
   * - ``yampa_rob_retire``
     - head pointer, R0 and R1, ``ret_*`` registers, flush and the
       post-flush dispatch block
   * - ``yampa_rob_arf``
     - 32 x 64 registers, eight read and four write ports
   * - ``yampa_rob_fill``
     - fill bus register stage
   * - ``yampa_rob_apb``
     - APB slave in ``pclk``, ``ID`` and ``CTRL``, handshake masters; holds
       core register accesses until its synchronizers hold samples from
       after the APB reset, and withdraws both requests while the core is
       seen in reset
   * - ``yampa_rob_csr``
     - core-side ``STATUS`` and ``CONFLICT`` registers, ``CTRL`` receiver,
       the core-alive flag, low after a core reset until both handshakes
       have seen their requests low
   * - ``yampa_rob_handshake_src``, ``yampa_rob_handshake_dst``
     - four-phase request and acknowledge with held data; after a reset the
       acknowledging side serves no request until it has seen the request
       low
   * - ``yampa_rob_sync``
     - two-register synchronizer
   * - ``yampa_rob_reset_sync``
     - reset synchronizer with the ``test_mode`` bypass
   * - ``yampa_rob_clock_gate``
     - the kit's integrated clock gate, test enable on ``scan_en``
   * - ``yampa_rob_regfile``
     - wrapper of one ``fakeregfile_64x64`` macro

Signals between the front and the back
--------------------------------------

The front is dispatch, rename, operand and the result cache. The back is the
rest. Every signal below is named as it appears in the top module. Each is
driven from a register unless it is marked combinational.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - cycle and meaning
   * - ``rst``
     - reset sync
     - synchronous core reset, active high
   * - ``flush``
     - retire
     - high in the R1 cycle of a flushing operation (cycle ``F-1``); every
       unit applies the flush at the edge that ends it
   * - ``flush_group[5:0]``
     - retire
     - with ``flush``: the group that both head and tail take
   * - ``head_group[5:0]``
     - retire
     - oldest group in flight, for the full check (``tail - head`` below
       ``MAX_GROUPS``)
   * - ``disp_block``
     - retire
     - dispatch must not take a group in the next cycle (post-flush window
       and queues not empty)
   * - ``alloc_valid``, ``alloc_group[5:0]``, ``alloc_slot_valid[3:0]``
     - rename
     - combinational, D1 cycle: the group is allocated at the edge that
       ends it
   * - ``ret_clr_valid[3:0]``, ``ret_clr_reg[19:0]``, ``ret_clr_tag[31:0]``
     - retire
     - R1 cycle: clear alias entries that still hold the tag; a rename
       update of the same register in that cycle wins
   * - ``st_slot_valid``, ``st_done``, ``st_written``, ``st_code``
     - status
     - entry bits, read by the writeback judgement and retirement
   * - ``wbq_valid[3:0]``, ``wbq_tag[31:0]``, ``wbq_value[255:0]``
     - writeback
     - combinational, W1 cycle: writebacks that were taken (not
       discarded); the cache registers them and inserts them a cycle later
   * - ``wbp_valid[3:0]``, ``wbp_tag[31:0]``, ``wbp_value[255:0]``
     - writeback
     - W1 registers: every presented writeback, snooped by rename and the
       operand unit
   * - ``fwd_valid[3:0]``, ``fwd_tag[31:0]``
     - operand
     - combinational, D2 cycle: the entry that bank ``b`` reads in this
       cycle, looked up in that bank's write queue
   * - ``fwd_hit[3:0]``, ``fwd_value[255:0]``
     - write queues
     - combinational: the queue still holds a taken writeback of that tag;
       the operand unit registers them beside the macro read, and bank
       ``b``'s data in the next cycle is the queue value on a hit, else the
       macro's
   * - ``arf_raddr[39:0]``, ``arf_rdata[511:0]``
     - operand, ARF
     - combinational ARF read ports
   * - ``opm_ren[3:0]``, ``opm_raddr[23:0]``, ``opm_rdata[255:0]``
     - operand, macros
     - operand copies' read ports; data in the cycle after the address
   * - ``dstm_wen``, ``dstm_waddr[5:0]``, ``dstm_wdata[63:0]``
     - rename
     - combinational, D1 cycle: destination macro write, 16 bits a slot
       (``[4:0]`` register, ``[5]`` used, rest 0)
   * - ``cfg_cache_en``, ``cfg_count_en``
     - csr
     - ``CTRL`` in the core domain
   * - ``conflict_event[3:0]``
     - operand
     - combinational, D2 cycle: bank ``b`` served a read while another read
       of the same group on bank ``b`` is still pending

Sizes
-----

.. list-table::
   :header-rows: 1

   * - store
     - bits
   * - alias table
     - 32 x 10 (valid, tag, written)
   * - ARF
     - 32 x 64
   * - entry bits (slot valid, done, written, code)
     - 256 x 7, plus 64 group live bits
   * - result cache
     - ``RESULT_CACHE_ENTRIES`` x 73, plus LRU order
   * - write queues
     - 4 x 8 x 77 (tag, value, code, discard)
   * - capture and operand registers
     - 8 x 64 each
   * - fill stage
     - 288
