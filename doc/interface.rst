Interface
=========

The engine keeps up to 4,096 timers for its tenants and returns each one on an
expiry lane when its tick is reached, unless it was cancelled first. Tenant
numbers are eight bits wide. Each of the four slices serves ``SLICE_TENANTS``
of them (24 in this build, set in ``rtl/tmr_pkg.sv`` within 24 to 64), so the
engine serves tenants 0 to 95, slice ``s`` holding tenants ``24 s`` to
``24 s + 23``. A command for a higher tenant is answered as for a tenant
beyond the engine. You talk
to it over two command lanes, read one acknowledge per command from the
acknowledge lane of the same number, and take expiries from two expiry lanes.
NIC time arrives as a Gray-coded count. This page gives everything that is
seen at the ports of ``tmr_top``; the architecture behind it is in
``doc/specification.rst``.

Ports
-----

======================  =====  =====  ==========================================
Port                    Dir    Width  Function
======================  =====  =====  ==========================================
``clk``                 in     1      core clock, 833 ps
``rst_n``               in     1      core reset, active low
``time_clk``            in     1      NIC time clock, 4 ns, asynchronous to ``clk``
``time_rst_n``          in     1      NIC time reset, active low
``time_gray``           in     48     NIC time, Gray code, one count per ``time_clk`` cycle
``cmd0_valid``          in     1      command lane 0 valid
``cmd0_ready``          out    1      command lane 0 ready
``cmd0_data``           in     96     command lane 0 data
``cmd1_*``                            command lane 1, as lane 0
``ack0_valid``          out    1      acknowledge lane 0 valid
``ack0_ready``          in     1      acknowledge lane 0 ready
``ack0_data``           out    16     acknowledge lane 0 data
``ack1_*``                            acknowledge lane 1, as lane 0
``exp0_valid``          out    1      expiry lane 0 valid
``exp0_ready``          in     1      expiry lane 0 ready
``exp0_data``           out    64     expiry lane 0 data
``exp1_*``                            expiry lane 1, as lane 0
``tck``                 in     1      test clock, 10 ns
``tms``                 in     1      test mode select
``tdi``                 in     1      test data in
``tdo``                 out    1      test data out, changes on the falling edge of ``tck``
``trst_n``              in     1      test reset, active low
``test_mode``           in     1      scan test mode, 0 in functional use
``scan_en``             in     1      scan shift enable, 0 in functional use
``scan_in``             in     16     scan chain inputs
``scan_out``            out    16     scan chain outputs
======================  =====  =====  ==========================================

Every lane uses a valid/ready handshake on the rising edge of ``clk``. A
transfer takes place in a cycle in which both are high. Once valid is high,
the sender must hold valid and data unchanged until the transfer. The engine
never makes a valid depend on the ready that it receives in the same cycle,
and you may not either.

On the acknowledge and expiry lanes the data port is a register that changes
only when a new word is loaded with valid. While valid is low, ``ack0_data``,
``ack1_data``, ``exp0_data`` and ``exp1_data`` hold the last word that the
lane gave, or 0 after ``rst_n``, and ``rst_n`` clears them to 0 while it is
asserted.

Commands
--------

Both command lanes take every command. The opcode sits in the top four bits.

=========  ===========  ============================================================
Bits       Field        Use
=========  ===========  ============================================================
95:92      opcode       1 insert, 2 cancel, 3 configuration write, 4 configuration read
91:88      register     configuration register (configuration commands)
87:80      tenant       tenant, 0 to 255
79:68      handle       timer handle from the insert's acknowledge (cancel)
67:50      delay        delay in ticks (insert)
49:37      cookie       host tag of the timer (insert and cancel)
36:24      unused       must be 0
23:0       flow         flow ID (insert); write data in bits 11:0 (configuration write)
=========  ===========  ============================================================

Fields that a command does not use are ignored. A command with any other
opcode, or a configuration command with an unknown register, is answered with
status 15 and changes nothing.

Insert
  Arms a timer for the tenant that is due at the tick ``now + delay``. Here
  ``now`` is the tick count plus the ticks that the engine owes at that point
  (see Time), which never runs behind real time. The delay must be at least 1. The acknowledge returns the handle, which is the
  timer's name until it expires or its cancel is acknowledged as a hit.

Cancel
  Disarms the timer with the given handle if it is still armed for the same
  tenant under the same cookie.

Configuration write and read
  Write or read one register of a tenant, or the engine's tick length.

Acknowledges
------------

Each command gets exactly one acknowledge, on the acknowledge lane of the same
number, in the order in which the lane accepted the commands.

=========  ==========  =======================================================
Status     Payload     Meaning
=========  ==========  =======================================================
0          handle      insert accepted
1          0           insert rejected: tenant disabled or beyond the engine
2          0           insert rejected: tenant at its quota
3          0           insert rejected: delay 0 or too long
4          0           insert rejected: the slice's timer pool is full
5          handle      cancel hit: the timer will not expire
6          handle      cancel miss: nothing changed
7          value       configuration written
8          value       configuration read
15         0           bad command
=========  ==========  =======================================================

``ack_data[15:12]`` holds the status and ``ack_data[11:0]`` the payload. A
handle is ``{slice[1:0], entry[9:0]}``, where the slice is the tenant's slice.

The reject checks are made in this order: tenant, delay, quota, pool. A
rejected insert arms nothing.

Expiries
--------

=========  ===========  =====================================================
Bits       Field        Content
=========  ===========  =====================================================
63:56      tenant       tenant
55:44      handle       handle given at the insert
43:31      cookie       cookie given at the insert
30:24      due          bits 6:0 of the tick at which the timer was due
23:0       flow         flow ID given at the insert
=========  ===========  =====================================================

Every accepted insert gives exactly one expiry, unless a cancel of it is
acknowledged as a hit. An expiry leaves no earlier than the cycle in which the
engine's tick count (the held count of Time) reaches the due tick. The delay
after the due tick is free under load. With no other timer due, both expiry
lanes ready and a tick length of 2, a timer of delay 1 leaves within 3,000
cycles of its insert's acknowledgement. One tenant's expiries leave in the
order of their due ticks; expiries with the same due tick leave in any order.
The order between tenants follows their weights (see Fairness), and the order
between the two lanes is free. A held-off lane never stops the other one.

Configuration registers
-----------------------

=========  ============  =====  =========  =====================================================================
Register   Name          Bits   Reset      Function
=========  ============  =====  =========  =====================================================================
0          enable        0      1          the tenant accepts inserts
1          weight        7:0    1          the tenant's share of expiry service, 1 to 255
2          quota         10:0   1024       most timers the tenant may hold, 0 to 1024
3          tick_length   11:0   2000       NIC counts per tick, 2 to 4095 (at 1, owed ticks are never paid back);
                                           tenant ignored
=========  ============  =====  =========  =====================================================================

A write takes enable from data bit 0, weight from bits 7:0 and tick length
from bits 11:0, and stores a weight or tick length of 0 as 1. Quota takes all
12 bits and stores a value above 1024 as 1024. The write acknowledge and a
later read return the stored value. A configuration command for a tenant
beyond the engine is answered with status 15, except for register 3. A write
takes effect for every command that the engine accepts after the write is
acknowledged; commands already accepted may see the old or the new value.
Clearing ``enable`` stops new inserts only; the tenant's armed timers still
expire, and cancels still work. A lower quota rejects inserts until the
tenant's timer count falls below it. A new weight applies from the tenant's
next turn. A new tick length applies at once. The tick in progress keeps its
count and ends at the first increment that brings the count to the new length
or beyond.

Time
----

The engine counts NIC time in ticks. It accepts a synchronized NIC time only
when it equals the last accepted value or that value plus one. Every
``tick_length`` accepted increments, the tick count goes up by one. After
``rst_n`` the count starts at 0 once two successive samples agree.

A timer must never expire early. To keep this, the engine stops the tick count
in three cases, and timers then expire late:

* While ``time_rst_n`` is asserted, and after it until two successive samples
  agree again. No ticks are counted for the time that passed.
* When NIC time steps by anything other than 0 or 1 count. The engine then
  re-seeds from two agreeing samples, as after a reset, and counts no ticks
  for the step.
* When a tenant's drain lags the tick count by 128 ticks, for example because
  the expiry lanes are held off. The engine then holds the tick count that
  the drains follow and counts the ticks that it owes. Once the lag has gone
  it releases them one at a time. An insert counts its due tick from the held
  count plus the owed ticks, so it is never due early, and it is rejected with
  status 3 if the owed ticks plus its delay exceed 261,888.

A time reset or a NIC time step keeps the count within the current tick.
The tick length and time reset apply to all tenants together.

Fairness
--------

Each tenant has a virtual time. In each slice, the tenant with the least
virtual time among those with due work is served next, for up to eight
timers. Its virtual time grows by its stride, ``65535 / weight`` rounded
down, when it is picked, and by one more stride for each expiry after the
first that the turn sends, so service follows the weight in expiries, not in
turns. A tenant is picked again only once its turn has ended, or once the
turn has shown more due timers than it can take; until then its virtual time
counts as 65,536 higher, so a tenant whose time lies less than that above it
may be served first. A stride write applies to the turns picked after it; a turn picked
before it is charged, and its expiries labelled, at the stride it was picked
with. A tenant that had nothing due comes back at no less than the virtual
time of its slice's last pick, and, when no tenant of its slice had due work,
at no less than the virtual time of the last expiry that the merge took a few
cycles before its timers fell due, so it gains no credit for idle time. The slices' expiries are merged in order of
virtual time. A tenant with weight 8 and four tenants with weight 1, all with
long backlogs in one slice, get 8/12 and 1/12 of that slice's expiries.

Resets
------

======================  =====================  =====================================================
Reset                   Minimum length         Effect
======================  =====================  =====================================================
``rst_n``               8 ``clk`` cycles       clears every timer, configuration register and queue
``time_rst_n``          3 ``time_clk`` cycles  holds the tick count until time is seeded again
``trst_n``              2 ``tck`` cycles       resets the test access port; BIST control returns to 0
======================  =====================  =====================================================

Each reset is asserted asynchronously and released through two flip-flops in
its own clock domain. While ``rst_n`` is asserted, and afterwards while the
memories are cleared (about 300 cycles), ``cmd0_ready``, ``cmd1_ready``,
``ack0_valid``, ``ack1_valid``, ``exp0_valid`` and ``exp1_valid`` are low.
They fall within 503 ps of the assertion (a period less the lanes' output
budget), so no transfer completes at a ``clk`` edge that comes a period or
more after ``rst_n`` falls, nor at any later edge while it is low. A
command offered in the first cycle after ``rst_n`` is released waits until
the engine is ready and is then taken. Commands that were accepted before
``rst_n`` get no acknowledge.

``time_rst_n`` alone changes no timer, configuration or queue. Commands,
acknowledges and expiries go on; only the tick count stops.

``trst_n`` clears the test access port and the BIST control as soon as it
falls, whether or not ``tck`` runs. After ``trst_n`` rises, the port stays in
Test-Logic-Reset for two rising edges of ``tck`` and follows TMS from the
third.

``trst_n`` alone changes nothing outside the test access port, unless BIST
was selected: clearing the BIST select returns the memories to the functional
logic, whose contents are then undefined, so ``rst_n`` must follow a BIST run.

Cases that meet on one resource
-------------------------------

==========================================================  =========================================================
Case                                                        Outcome
==========================================================  =========================================================
Commands of the two lanes in the engine at the same time    served in either order, taken in one cycle or not
Both lanes insert for one tenant at its quota less one      one is accepted and the other gets status 2; which is free
Both lanes cancel one handle in one cycle                   at most one hit; the other is a miss
Insert into a bucket that is being drained                  the timer is kept and expires at its own due tick
Cancel before the timer's due tick is reached               hit
Cancel once the due tick is reached                         hit or miss; on a hit no expiry, on a miss one expiry
Cancel of a timer that has already left                     miss
Cancel with a handle that a new timer now uses              hit only if tenant and cookie match the new timer
Second cancel of one timer                                  miss
Configuration of a tenant whose timers are being drained    draining goes on; see Configuration registers
Insert when the tenant is at its quota                      status 2; nothing stalls
Insert when the slice's pool is full                        status 4; nothing stalls
A cancelled timer                                           keeps its pool entry and quota share until its bucket is next drained
An acknowledge lane held off                                its command lane stops after 32 outstanding commands
An expiry lane held off                                     the other lane goes on; ticks are held past 128 ticks of lag
``time_rst_n`` or a NIC time step                           ticks pause; no timer expires early
==========================================================  =========================================================

Test access port
----------------

The port follows IEEE 1149.1 with a four-bit instruction register, which
captures ``0001``. Test-Logic-Reset selects IDCODE. The port has no
high-impedance state, so ``tdo`` changes only in Shift-IR and Shift-DR and
holds the last bit shifted out in every other state, except that ``trst_n``
clears it to 0.

=============  ======  ====================================================================
Instruction    Code    Data register
=============  ======  ====================================================================
IDCODE         0001    32 bits, ``32'h1000_0001``
BIST_CTRL      0010    2 bits: bit 0 selects BIST, bit 1 starts it when written as 1
BIST_STATUS    0011    10 bits, read only: bits 4:0 done, bits 9:5 fail, for slices 0 to 3 and the top
BYPASS         1111    1 bit; every other code selects it too
=============  ======  ====================================================================

A BIST run selects BIST with ``BIST_CTRL = 01``, starts with
``BIST_CTRL = 11``, and polls ``BIST_STATUS`` until all five done bits are 1.
Each engine runs March C- on all of its memories at once at core speed, and
takes about 2,600 ``clk`` cycles. While BIST is selected the command lanes are
not ready.

Scan
----

With ``test_mode`` high every register except those of the test access port
and the reset synchronizers is on one of 16 scan chains, ``scan_in[i]`` to
``scan_out[i]``, shifted while ``scan_en`` is high at 100 MHz on ``clk`` and
``time_clk``. Chains 0 to 11 run through the slices, three each, and 12 to 15
through the top. In functional use ``test_mode`` and ``scan_en`` are 0.
