Yampa-ROB interface
===================

Yampa-ROB renames one group of four operations a cycle, hands their eight
operands to the issue scheduler, collects results from four writeback buses
and retires up to four operations a cycle into the architectural register file
(ARF). It also carries the load-store unit's L2 fill bus through one register
stage. This page gives what you see at the ports and registers, cycle by cycle,
and is meant to be verified from.

Conventions
-----------

Cycle ``n`` is the clock period that starts at rising edge ``n`` of ``clk``.
An output "in cycle n" is the value that a register drives after edge ``n``.
An input "in cycle n" is sampled at edge ``n+1``. A transfer on a valid/ready
link happens in a cycle in which both are high.

A ROB tag is eight bits. Entry ``e`` belongs to group ``e / 4`` and slot
``e % 4``, and its value lives in bank ``e % 4``. Operand ``i`` (0 to 7) is
source ``i % 2`` of slot ``i / 2``. Bus fields are packed lane by lane, lane 0
in the low bits: slot ``s`` of ``disp_src0`` is ``disp_src0[5*s+4:5*s]``,
operand ``i`` of ``opnd_value`` is ``opnd_value[64*i+63:64*i]``, and so on.

Program order is group order, then slot order inside a group. An operation is
in flight from the cycle its group is allocated until it retires.

Design constants
----------------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``GROUPS``
     - 64
     - groups of four entries in the ROB (256 entries)
   * - ``MAX_GROUPS``
     - 56
     - groups in flight at most; the other eight keep a retired group out
       of reuse until every lookup made before its retirement has finished.
       A group stops counting toward ``MAX_GROUPS`` in the cycle before its
       retirement completes on ``ret_*``
   * - ``QUEUE_DEPTH``
     - 8
     - entries of each bank's write queue, and credits of each bank
   * - ``FLUSH_WB_BOUND``
     - 16
     - cycles after ``ret_flush`` within which a discarded operation's
       writeback may still appear
   * - ``RESULT_CACHE_ENTRIES``
     - 4 (parameter, 4 to 16)
     - lines of the result cache; it changes only when bank reads are needed

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, asynchronous at the pin
   * - ``disp_valid``
     - in
     - 1
     - west
     - a group is offered
   * - ``disp_slot_valid``
     - in
     - 4
     - west
     - slot holds an operation
   * - ``disp_src0``, ``disp_src1``
     - in
     - 20 each
     - west
     - source registers, 5 bits a slot
   * - ``disp_src0_used``, ``disp_src1_used``
     - in
     - 4 each
     - west
     - source is read
   * - ``disp_dst``
     - in
     - 20
     - west
     - destination register, 5 bits a slot
   * - ``disp_dst_used``
     - in
     - 4
     - west
     - destination is written
   * - ``disp_ready``
     - out
     - 1
     - west
     - the block takes a group in this cycle (driven from a register)
   * - ``opnd_valid``
     - out
     - 1
     - west
     - operands of one group are on the bus
   * - ``opnd_group``
     - out
     - 6
     - west
     - group index (the ROB tag of slot ``s`` is ``4*opnd_group+s``)
   * - ``opnd_slot_valid``
     - out
     - 4
     - west
     - copy of the group's ``disp_slot_valid``
   * - ``opnd_value``
     - out
     - 512
     - west
     - operand values, 64 bits each
   * - ``opnd_ready``
     - out
     - 8
     - west
     - the operand value is valid
   * - ``opnd_tag``
     - out
     - 64
     - west
     - producer's ROB tag, 8 bits each, for operands that are not ready
   * - ``ret_valid``
     - out
     - 4
     - west
     - lane ``s`` retires slot ``s`` of the head group
   * - ``ret_tag``
     - out
     - 32
     - west
     - ROB tag of each lane
   * - ``ret_dst``, ``ret_dst_used``
     - out
     - 20, 4
     - west
     - destination fields as dispatched
   * - ``ret_code``
     - out
     - 16
     - west
     - completion code, 4 bits a lane
   * - ``ret_flush``
     - out
     - 1
     - west
     - a mispredicted branch or an exception retires in this cycle
   * - ``wb_valid``
     - in
     - 4
     - east
     - writeback bus ``b`` carries a result
   * - ``wb_tag``
     - in
     - 32
     - east
     - ROB tag, 8 bits a bus
   * - ``wb_value``
     - in
     - 256
     - east
     - result, 64 bits a bus
   * - ``wb_code``
     - in
     - 16
     - east
     - completion code, 4 bits a bus
   * - ``cred_return``
     - out
     - 4
     - east
     - one credit of bank ``b`` returns
   * - ``fill_in``
     - in
     - 288
     - south
     - L2 fill bus: data in ``[255:0]``, tag and control in
       ``[287:256]``
   * - ``fill_out``
     - out
     - 288
     - north
     - ``fill_in`` one cycle later
   * - ``pclk``, ``presetn``
     - in
     - 1, 1
     - north
     - APB clock (100 MHz, asynchronous to ``clk``) and its reset, active
       low, asynchronous at the pin
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - north
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - north
     - byte address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32 each
     - north
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - north
     - transfer ends, with an error
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - north
     - scan shift enable, test mode (both 0 in function)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - north
     - scan chains (15 on ``clk``, chain 15 on ``pclk``); ``scan_out``
       is 0 in the RTL and is stitched in the layout

Dispatch
--------

A group is taken in every cycle in which ``disp_valid`` and ``disp_ready`` are
both high. ``disp_valid`` and the offered group may change in any cycle in
which the group is not taken. Any mix of slot-valid bits is allowed,
including none. A group with no valid slot still takes a ROB group, leaves on
``opnd_*`` and retires without a report.

``disp_ready`` comes from a register. It is low during reset, in the cycle in
which ``ret_flush`` is high and after it as described under Flush, and while
the block holds groups behind a bank-conflict stall or a full ROB. Because a
one-group skid buffer sits behind the port, ``disp_ready`` falls one cycle
after the stall that causes it, and a group offered in that cycle is taken.
Outside reset and flush, ``disp_ready`` is low in cycle ``c`` exactly when two
groups taken before ``c`` have not been renamed by cycle ``c-1``.

Rename
------

For each valid slot and each used source, the producer is the youngest
in-flight operation older than the slot's operation that has its destination
register equal to the source register and ``disp_dst_used`` set. Earlier slots
of the same group count as older. Invalid slots and slots with
``disp_dst_used`` low are never producers.

A group taken in cycle ``n`` is renamed, and gets its ROB group, in the
first cycle from ``n+1`` in which the group ahead of it has reached its first
operand-read cycle and fewer than ``MAX_GROUPS`` groups are in flight; with no
stall that is cycle ``n+1``. An operation that retires on ``ret_*`` in the
rename cycle or earlier is no longer in flight for that group, so its value
comes from the ARF. One that retires in a later cycle is still the group's
producer.

Operands
--------

The operands of a group taken in cycle ``n`` leave in cycle ``n+4`` when the
group meets no stall. A stall in the block adds its cycles. Groups leave in the
order they were taken, one group a cycle at most, and all eight operands of a
group leave together with ``opnd_valid`` high.

Each operand takes one of four forms:

.. list-table::
   :header-rows: 1

   * - case
     - ``opnd_ready``
     - ``opnd_value``
     - ``opnd_tag``
   * - slot not valid, or source not used
     - 1
     - 0
     - 0
   * - no producer in flight
     - 1
     - the ARF register
     - undefined
   * - producer ``p`` in flight, its writeback presented in cycle
       ``T-2`` or earlier, where ``T`` is the operand's cycle
     - 1
     - ``p``'s writeback value
     - undefined
   * - producer ``p`` in flight, its writeback not yet presented in cycle
       ``T-2``
     - 0
     - undefined
     - ``p``

The rule for ``opnd_ready`` is exact: a producer whose writeback appears in
cycle ``T-1`` or later leaves the operand not ready, and the scheduler must
match it against the writebacks of cycles ``T-1`` and onward itself. The
producer is decided when the group is renamed, so a producer that retires while
the group is inside the block still counts as in flight for that group.

The ARF value seen by an operand is the value written by the last retired
operation older than the group. An ARF register that no operation has written
since power-up reads an undefined value. A reset of the core domain leaves the
ARF as it was.

Bank conflicts
--------------

An operand whose producer's writeback has been taken in an earlier cycle,
and which misses the result cache, needs a read of bank ``p % 4``. The read is
served by the bank's write queue while the value has not yet drained, and by
the bank's operand macro once it has. Operands that name the same producer
share one read. Each bank serves one read a cycle, and the banks are read in
parallel, so a group stays ``k-1`` extra cycles, where ``k`` is the largest
number of reads it needs on one bank. A group that needs at most one read in
each bank has no stall. Values in the result cache,
values from the ARF and values taken from the writeback buses while the group
is inside the block need no bank read. Bank conflicts change only the timing
on ``opnd_*`` and ``disp_ready``; values and ready bits follow the table above
in every case.

Result cache
------------

The result cache holds ``RESULT_CACHE_ENTRIES`` recent results, so that most
ROB sources need no bank read. A group looks it up in its first cycle of
operand read, cycle ``n+2`` for a group taken in cycle ``n``, or later when a
group ahead of it stalls. The lines follow these rules:

- a taken writeback presented in cycle ``W`` is inserted at the end of cycle
  ``W+2``, so a lookup in cycle ``W+3`` or later can hit it;
- up to four inserts a cycle go, in bus order, to the least recently used
  lines, and an insert makes its line the most recently used;
- a hit makes its line the most recently used, after the inserts of the same
  cycle; lines hit in the same cycle keep their order among themselves; an
  insert wins over a hit or an invalidation of the same line;
- allocating a group, in its rename cycle, invalidates every line of its four
  tags, and the invalidated lines become the least recently used;
- a flush or a core reset empties the cache;
- with ``CTRL.CACHE_EN`` low, lookups miss and nothing is inserted, while
  invalidation and emptying go on.

Writeback
---------

Bus ``b`` carries one result in each cycle in which ``wb_valid[b]`` is high.
The tag's bank ``wb_tag % 4`` selects the write queue, whatever the bus. Each
bank has eight credits after reset. The scheduler spends one credit of bank
``t % 4`` for each writeback of tag ``t``, and must not present a writeback
without a credit. ``cred_return[b]`` is high for one cycle for each writeback
of bank ``b`` that has left its queue, at most once a cycle, and never earlier
than three cycles after the writeback was presented. Every writeback takes a
queue entry and returns its credit, the discarded ones too.

A credit returns only for a writeback that appeared on ``wb_*``. Because the
buses have no ready signal, the scheduler spends the credit when it issues the
operation. When ``ret_flush`` kills an issued operation that will never present
its writeback, the scheduler must restore that credit itself, and the block
returns nothing for it. A killed operation whose writeback still appears, no
later than cycle ``F+FLUSH_WB_BOUND``, gets its credit back on
``cred_return`` like any other, so the scheduler must not restore it as well.
The scheduler never holds more than eight credits of a bank.

A writeback presented in cycle ``W`` is judged in cycle ``W+1``:

.. list-table::
   :header-rows: 1

   * - entry state in cycle ``W+1``
     - outcome
   * - in flight, slot valid, no writeback taken yet
     - taken: the value and code become the entry's result
   * - in flight, and already written or carried by a lower bus in the same
       cycle
     - discarded, sets ``STATUS.WB_DUP``
   * - not in flight (never allocated, retired, flushed, or an invalid
       slot)
     - discarded; sets ``STATUS.WB_FREE`` unless ``W`` lies in the flush
       window

An operation must get exactly one writeback, including operations with
``disp_dst_used`` low, whose value is ignored. An operation that a flush
discards gets one writeback or none, as described under Flush. A writeback may be presented in
the cycle after the operation's operands left, or later.

Retirement
----------

Operations retire in program order. An operation can retire from six cycles
after its writeback was presented, one cycle later for each older writeback
of its bank still in the write queue. In one cycle, only slots of the head
group retire, lane ``s`` carrying slot ``s``, and the retiring slots form a
run that starts at the first slot not yet retired. The run stops before the
first operation that cannot retire yet and after the first operation whose
code is not zero. A group whose writebacks are all in retires in one cycle, so
the block retires four operations a cycle in steady state.

For a retiring valid slot, ``ret_valid`` is high and ``ret_tag``, ``ret_dst``,
``ret_dst_used`` and ``ret_code`` carry its fields. Invalid slots retire with
``ret_valid`` low and take no other action. Lane fields are undefined where
``ret_valid`` is low.

.. list-table::
   :header-rows: 1

   * - ``ret_code``
     - meaning
     - ARF write (when ``ret_dst_used``)
     - ``ret_flush``
   * - 0
     - normal completion
     - yes
     - no
   * - 1
     - mispredicted branch
     - yes
     - yes
   * - 2 to 15
     - exception
     - no
     - yes

Several retiring operations that write one register leave the youngest value.

Flush
-----

``ret_flush`` is high in cycle ``F``, together with the retirement of the
operation with the non-zero code, which is the last lane retiring in that
cycle. Every operation younger than it is discarded, including those in the
same group, the groups inside the block and the group that the skid buffer
holds. From cycle ``F``:

- ``opnd_valid`` stays low until a group taken after the flush leaves, and
  ``ret_valid`` stays low until such a group retires;
- rename finds no producer in flight for any register, so the next group
  reads every source from the ARF;
- ``disp_ready`` is low in cycles ``F`` to ``F+17`` and rises once, in
  addition, every write queue is empty, at the latest twelve cycles after the
  last discarded writeback was presented.

The scheduler and the load-store unit see ``ret_flush`` and kill the
discarded operations. A writeback of a discarded operation may appear no later
than cycle ``F+FLUSH_WB_BOUND``. The flush window is cycles ``F-1`` to
``F+FLUSH_WB_BOUND``: a writeback to an entry that is not in flight, presented
in that window, is discarded without an error. The first group taken after the
flush gets the ROB group that follows the flushing operation's group.

Fill bus
--------

``fill_out`` in cycle ``n+1`` equals ``fill_in`` in cycle ``n``, all 288
bits, whatever the tag and control bits hold. The block gives no bit a meaning.
A reset of the core domain clears ``fill_out[287:256]``. The data bits follow
``fill_in`` during reset too.

Registers
---------

APB accesses use ``apb_paddr[11:0]``, word aligned. Registers in the APB
domain end with ``apb_pready`` in the first access cycle. Registers in the
core domain are reached through a request and acknowledge handshake, and end
with ``apb_pready`` within 16 ``pclk`` cycles of the setup phase, apart from
the cycles after a reset that Resets states.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - APB
     - read only
     - 0x59524F42
     - block identifier; writes are ignored
   * - 0x004
     - ``CTRL``
     - APB
     - read and write
     - 0x3
     - bit 0 ``CACHE_EN`` (result cache lookups and inserts), bit 1
       ``COUNT_EN`` (conflict counters count); other bits read 0
   * - 0x008
     - ``STATUS``
     - core
     - read, write 1 to clear
     - 0
     - bit 0 ``WB_FREE``, bit 1 ``WB_DUP``; sticky
   * - 0x010 + 4*b
     - ``CONFLICT[b]``
     - core
     - read; any access restarts it
     - 0
     - 32-bit count, wrapping, of the extra cycles that bank ``b`` added to
       groups (one for each read of bank ``b`` beyond a group's first)

Any other address ends in the first access cycle with ``apb_pslverr`` high
and reads 0. A write to ``STATUS`` acts in the core cycle in which it reaches
the core domain, and clears no error judged in that cycle or the one before.
``CTRL`` reaches
the core domain through the handshake within 16 ``pclk`` cycles of a write,
and both fields are safe to change at any time: the cache never holds a stale
line, whatever ``CACHE_EN`` does.

An access to ``CONFLICT[b]``, read or write, acts in the core cycle in which
it reaches the core domain. It returns the count as it stood before that
cycle, and the counter then holds only that cycle's event: 1 if bank ``b``
added an extra cycle in that cycle and ``COUNT_EN`` is high, else 0. Each read
therefore returns exactly the extra cycles since the previous access, and
counters read at intervals lose none. A write restarts the counter in the same
way and ignores ``apb_pwdata``. Its count is lost, because ``apb_prdata`` is
undefined for a write. Extra cycles of a group that a flush discards may or
may not be counted from cycle ``F`` on.

An access to a core register reaches the core domain a fixed number of
``clk`` cycles after the ``pclk`` edge of its setup phase, or after the fifth
``pclk`` edge after ``presetn`` rises if it is set up before that edge, the
same for a read and a write. The phase of the two clocks can move it by one
cycle. An access that follows the previous core register access with fewer
than two idle ``pclk`` cycles between them can start late, and then reach the
core domain later, never earlier.
A group that meets no stall from the groups ahead of it adds its extra cycles
in fixed cycles after it is taken, whichever bank they come from.

Resets
------

Both resets are asynchronous at the pin, and each domain has a synchronizer
that turns it into a synchronous reset. The core reset takes effect within three
``clk`` edges once ``rst_n`` is low, and ``rst_n`` must stay low for at least
four ``clk`` cycles. After ``rst_n`` rises, ``disp_ready`` rises within four
cycles, and a group offered in its first high cycle is taken. ``presetn`` must
stay low for at least three ``pclk`` cycles. Edges below are rising ``pclk``
edges, counted from the change of the reset pin, with ``clk`` at 900 MHz or
1 GHz.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - the ROB is empty, rename finds no producers, ``disp_ready``,
       ``opnd_valid``, ``ret_valid``, ``ret_flush`` and ``cred_return`` are
       low, every bank has its eight credits again, ``STATUS`` and the
       counters clear. The ARF, the APB registers and ``CTRL`` keep their
       values; the core takes ``CTRL`` again within 16 ``pclk`` cycles of
       the end of the reset, and uses the reset value 0x3 until then.
       Writebacks during the reset are ignored. Core register accesses:
       one in progress when ``rst_n`` falls ends with ``apb_pslverr`` high,
       or as if the reset came after it. One set up while ``rst_n`` is low
       ends with ``apb_pslverr`` high. One set up from the fourth edge after
       the fall up to the second edge after the rise ends so in its first
       access cycle. Later ones may end either way up to the fourth edge
       after the rise or the seventh after the fall, whichever is later,
       and work from then on. An access that starts late (Registers) counts
       from the edge at which it starts. APB registers answer throughout.
   * - ``presetn`` alone
     - ``CTRL`` returns to 0x3 and the core takes it within 16 ``pclk``
       cycles of the end of the reset, between two groups. ``apb_pready``
       is low from the third edge after ``presetn`` falls until the reset
       ends. An access cut short by the reset may or may not take effect.
       The core side keeps running. After ``presetn`` rises, an access is
       held with ``apb_pready`` low and ends as usual, with no
       ``apb_pslverr`` from the reset: an APB register access set up
       before the third edge ends at the fourth edge, and a core register
       access set up before the fifth edge starts at the fifth edge, as
       one set up there. Later accesses start at their setup edge.

Test
----

In function ``scan_en`` and ``test_mode`` are 0. ``test_mode`` high makes
both resets follow their pins directly, bypassing the synchronizers.
``scan_en`` high enables every clock gate and shifts the chains. There are 16
chains: chains 0 to 14 on ``clk`` and chain 15 on ``pclk``, each from
``scan_in[k]`` to ``scan_out[k]``.
