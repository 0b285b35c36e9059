Interface
=========

Lockerbie-D2DBIST drives and checks test patterns on one die-to-die port of
eight modules (``m0`` to ``m7``) of 16 lanes each. Every lane carries a 16-bit
word per LCLK cycle in each direction. The host configures the block and
reads results through in-band packets on the 32-bit sideband stream. This
note gives everything that is seen at the ports and registers. Figures that
verification needs are given here once.

Conventions
-----------

* Bit 0 of a lane word is the first bit on the wire. Lane ``L`` of module
  ``N`` is ``phy_tx_mN[16L+15:16L]`` and ``phy_rx_mN[16L+15:16L]``.
* A register is 32 bits wide. Unused bits read 0 and ignore writes.
* "RW" registers read back what was written. "RO" registers ignore writes.
  "WO" registers read 0 with status OK. A write to a read-only register
  completes with status OK and changes nothing.
* Counts saturate at their all-ones value unless stated otherwise.

Ports of ``d2d_bist``
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``tclk_hi``
     - in
     - 1
     -
     - PLL clock for 24 GT/s, 1.5 GHz
   * - ``tclk_lo``
     - in
     - 1
     -
     - PLL clock for 16 GT/s, 1.0 GHz
   * - ``rate_lo``
     - in
     - 1
     - async
     - 1 selects ``tclk_lo`` as LCLK, 0 selects ``tclk_hi``
   * - ``rclk0`` to ``rclk7``
     - in
     - 1
     -
     - forwarded receive clock of each module
   * - ``sbclk``
     - in
     - 1
     -
     - sideband clock, 800 MHz
   * - ``shclk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``lrst_n``
     - in
     - 1
     - async
     - reset of LCLK, both PLL clock domains and every receive domain
   * - ``sbrst_n``
     - in
     - 1
     - async
     - reset of the SBCLK domain
   * - ``phy_txclk_m0`` to ``phy_txclk_m7``
     - out
     - 1
     -
     - LCLK forwarded to the PHY with the module's transmit words and controls
   * - ``phy_tx_m0`` to ``phy_tx_m7``
     - out
     - 256
     - TXCLKn
     - transmit words, 16 lanes
   * - ``phy_rx_m0`` to ``phy_rx_m7``
     - in
     - 256
     - RCLKn
     - receive words, 16 lanes
   * - ``phy_ctl_m0_phase`` to ``phy_ctl_m7_phase``
     - out
     - 5
     - TXCLKn
     - receive sampling phase of the module, 0 to 31
   * - ``phy_ctl_m0_vref`` to ``phy_ctl_m7_vref``
     - out
     - 4
     - TXCLKn
     - receive reference voltage step of the module, 0 to 15
   * - ``sb_in_data``
     - in
     - 32
     - SBCLK
     - request word
   * - ``sb_in_sop``
     - in
     - 1
     - SBCLK
     - 1 on the first word of each request packet
   * - ``sb_in_valid``, ``sb_in_ready``
     - in, out
     - 1
     - SBCLK
     - a word is taken at each SBCLK edge where both are 1
   * - ``sb_out_data``
     - out
     - 32
     - SBCLK
     - response word
   * - ``sb_out_sop``
     - out
     - 1
     - SBCLK
     - 1 on the first word of each response packet
   * - ``sb_out_valid``, ``sb_out_ready``
     - out, in
     - 1
     - SBCLK
     - a word is given at each SBCLK edge where both are 1
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test: SHCLK drives every clock root, resets are held off
   * - ``scan_en``
     - in
     - 1
     - SHCLK
     - 1 shifts the scan chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - SHCLK
     - scan chains: bits 4N+3 to 4N are partition N's, bits 39 to 32 are
       the top's own (scan is described in the plan)

``sb_in_valid`` and ``sb_out_valid`` follow the usual rules: once valid is 1
the word and ``sop`` stay unchanged until taken. ``sb_in_ready`` and
``sb_out_valid`` fall as soon as either reset falls, from any power-on state,
and are 0 while either side of the FIFO behind them is in reset.

PHY timing at the pins
----------------------

The PHY sees only its own pins. Each module forwards LCLK on
``phy_txclk_mN`` (the clock TXCLKn), and the PHY captures ``phy_tx_mN`` and
the module's controls on the rising edge of ``phy_txclk_mN`` that follows the
one that launched them. It launches ``phy_rx_mN`` on a rising edge of
``rclkN``, and the block captures each word on the next rising edge of
``rclkN``, through a delay matched to its RCLK tree. In SHIFT the PHY ports
are timed on SHCLK like every other port.

The windows below are at the pins, after the clock edge at the pin (``T`` is
the LCLK period, 666.7 ps in HI and 1,000 ps in LO). A transmit output
changes inside its window and holds its value outside it, and a receive input
must be stable outside its window.

.. list-table::
   :header-rows: 1

   * - ports
     - clock at the pin
     - capture edge
     - changes after the edge
     - HI
     - LO
   * - ``phy_tx_mN``
     - ``phy_txclk_mN``, rising
     - next rising edge of ``phy_txclk_mN``, at the PHY
     - 0 to 0.35 T
     - 0 to 233 ps
     - 0 to 350 ps
   * - ``phy_ctl_mN_phase``, ``phy_ctl_mN_vref``
     - ``phy_txclk_mN``, rising
     - next rising edge of ``phy_txclk_mN``, at the PHY
     - 0 to 0.50 T
     - 0 to 333 ps
     - 0 to 500 ps
   * - ``phy_rx_mN``
     - ``rclkN``, rising
     - next rising edge of ``rclkN``, in the block
     - 0 to 0.60 T (driven by the PHY)
     - 0 to 400 ps
     - 0 to 600 ps

``phy_txclk_mN`` runs whenever LCLK runs, at the selected rate, and passes
the rate switch without a pulse shorter than half an HI period. It stops
while ``lrst_n`` is low, as LCLK does.

Ports of ``lane_partition``
---------------------------

One partition serves one module. Its receive side runs on the receive clock
root (RCLK, or LCLK in loopback and in test mode), everything else on LCLK.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``lclk``, ``rclk``
     - in
     - 1
     -
     - LCLK and the module's forwarded receive clock
   * - ``lrst_n``
     - in
     - 1
     - LCLK
     - synchronous reset of the partition, active low
   * - ``phy_txclk``
     - out
     - 1
     -
     - LCLK, forwarded from the branch of the transmit registers
   * - ``phy_tx``, ``phy_rx``
     - out, in
     - 256
     - TXCLK, RCLK
     - lane words
   * - ``ctl_phase``, ``ctl_vref``
     - in
     - 5, 4
     - LCLK
     - phase and Vref from the top
   * - ``phy_ctl_phase``, ``phy_ctl_vref``
     - out
     - 5, 4
     - LCLK
     - the same, registered once at the south edge
   * - ``ts_gray``
     - in
     - 40
     - LCLK
     - timestamp, Gray code
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - LCLK
     - register request, held for exactly one cycle
   * - ``reg_rvalid``, ``reg_rdata``, ``reg_status``
     - out
     - 1, 32, 2
     - LCLK
     - register response, one cycle, one for each request
   * - ``rec_valid``, ``rec_data``, ``rec_ready``
     - out, out, in
     - 1, 64, 1
     - LCLK
     - error records from the record FIFO
   * - ``win_sweep``
     - in
     - 1
     - LCLK
     - a margin sweep is in progress: no records, counters hold
   * - ``win_open``, ``win_done``, ``win_counts``
     - in, out, out
     - 1, 1, 128
     - LCLK
     - margin window handshake and its counts
   * - ``rx_active``, ``rx_idle``
     - out
     - 1, 1
     - LCLK
     - the receive side is out of reset and joined; RCLK is idle
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static, SHCLK
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - SHCLK
     - the partition's scan chains

The top sends at most one register request to a partition at a time and
waits for its response. A response comes between 1 and 300 LCLK cycles after
its request.

Patterns
--------

Each lane has a generator and a checker, both set by the lane's ``PATTERN``
field.

.. list-table::
   :header-rows: 1

   * - code
     - pattern
     - rule for bit ``b[k]`` of the lane's stream, or for word ``w[t]``
   * - 0
     - PRBS7
     - ``b[k] = b[k-6] ^ b[k-7]``
   * - 1
     - PRBS15
     - ``b[k] = b[k-14] ^ b[k-15]``
   * - 2
     - PRBS23
     - ``b[k] = b[k-18] ^ b[k-23]``
   * - 3
     - PRBS31
     - ``b[k] = b[k-28] ^ b[k-31]``
   * - 4
     - walking ones
     - ``w[t+1] = {w[t][14:0], w[t][15]}``, starting at ``16'h0001``
   * - 5
     - walking zeros
     - ``w[t+1] = {w[t][14:0], w[t][15]}``, starting at ``16'hFFFE``
   * - 6
     - user word
     - ``w[t] = USER_WORD``
   * - 7
     - off
     - the generator sends 0 and the checker counts nothing

Word ``w[t]`` holds bits ``b[16t]`` (bit 0) to ``b[16t+15]`` (bit 15).

Generator
~~~~~~~~~

While ``GEN_ENABLE`` is 0, or the pattern is off, the lane sends 0 and the
PRBS state is loaded with its seed: the 31 bits before the first word,
``b[-1]`` to ``b[-31]``, are all 1 except ``b[-1]``, which is 0 for even
lanes, and ``b[-2]``, which is 0 for odd lanes (the lane number is ``L``
within the module). With ``GEN_ENABLE`` set to 1 the first word is ``w[0]``
of the rule. A change of ``PATTERN`` while enabled takes effect at the next
word, and a walking pattern then starts at its first word. A change of
``USER_WORD`` takes effect at the next word of a user-word lane and leaves
other patterns alone. The PRBS state holds while a walking pattern or the
user word is sent, so a change to a PRBS goes on from where the last PRBS
left it, or from the seed after ``GEN_ENABLE`` 0 or pattern off. A change
to a PRBS whose newest ``n`` state bits are all zero (``n`` the polynomial's
degree) starts from the seed.
A write to ``INJECT`` inverts bit ``INJECT.BIT`` of the next word of each
lane in ``INJECT.LANES`` that is sending a pattern. The stream itself is
not changed: the word after it is the rule's.

Checker
~~~~~~~

The checker takes the lane's word from the input register, selects 16 bits
at the configured bit slip, delays them by the configured deskew, and then
compares them with the word it predicts.

* Bit slip ``S`` (0 to 15): the checked word is bits ``S`` to ``S+15`` of
  the concatenation ``{current, previous}`` read from the previous word's bit
  0 upwards, that is ``{cur, prev} >> S`` taken over 32 bits with ``prev`` in
  bits 15:0.
* Deskew ``D`` (0 to 7): the checked word is delayed by ``D`` further cycles.

The checker has three states. While its lane is disabled, the pattern is off,
or the receive side is in reset, it is UNLOCKED.

.. list-table::
   :header-rows: 1

   * - state
     - what it does
   * - UNLOCKED
     - Seeds from the word it checks: for a PRBS the state becomes the last
       31 received bits; for a walking pattern the prediction becomes the
       received word rotated by one. A seed that cannot come from the
       pattern is refused and the checker stays UNLOCKED: a PRBS history
       whose last ``n`` bits are all zero (``n`` the polynomial's degree), a
       walking-ones word that is not one-hot, or a walking-zeros
       word that is not one-cold. For the user word there is no seed. On a
       good seed the checker goes to SEEDED.
   * - SEEDED
     - Compares each word with its prediction and advances its own state.
       After 3 words in a row without error it goes to LOCKED. A word with
       any error sends it back to UNLOCKED.
   * - LOCKED
     - Compares each word, counts bits and errors, and forms records. After
       4 heavy words in a row it goes to UNLOCKED and sets the lane's
       sticky ``LOCK_LOST`` flag. A heavy word has 4 or more errors under
       a PRBS or the user word, and 2 or more under a walking pattern.

For the user word, UNLOCKED goes to SEEDED on any word equal to
``USER_WORD``. In LOCKED, each checked word adds 16 to the lane's bit count
and its number of errors to its error count, unless ``win_sweep`` is 1.
Both counts are 48 bits. When an addition would take either past
``2^48-1``, neither changes again and the lane's sticky ``OVERFLOW`` flag is
set. Only a clear or a preset ends that. The word that completes SEEDED is
not counted. The fourth heavy word in LOCKED is still counted and can form
a record.

A walking word taken at another phase of its pattern differs from the
prediction in exactly 2 bits, and a PRBS word taken at another place in
about 8. A stream that goes on from another word therefore unlocks the
checker under either kind of pattern, and the checker then seeds again.

An apply (``COMMAND.APPLY``, or the internal apply as the receive side
leaves reset) takes effect at one RCLK edge ``a``. The lane word that
reaches the input register at edge ``a + 1`` is the first one taken with
the new settings, and from the new lane or source where ``PASS`` or the
loopback changed. The apply sends every checker to UNLOCKED, and the
checker then skips the ``D + 5`` checked words whose ``cur`` reached the
input register at edges ``a - 2 - D`` to ``a + 2``, with ``D`` its new
deskew. These are the word in its compare stage at edge ``a``, the words in
its slip and deskew stages, and the two words made with the first lane
words after the apply, whose bits or whose 15 preceding bits can still come
from before it. A skipped word is not counted and not used as a seed, forms
no record and does not set ``LOCK_LOST``. The first word a checker can seed
on is the one whose ``cur`` reached the input register at edge ``a + 3``.
On a clean lane it counts again from the word whose ``cur`` reached the
input register at edge ``a + 7``.

Error records
~~~~~~~~~~~~~

A LOCKED lane whose checked word has at least one error forms a record,
unless ``win_sweep`` is 1:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:24
     - timestamp
   * - 23:20
     - lane
   * - 19:4
     - error map (bit ``i`` set where bit ``i`` of the checked word was wrong)
   * - 3:0
     - pattern code

A record carries the lane and the pattern code its word was checked on,
also for the last word compared before an apply that changes ``PASS`` or
``PATTERN``.
The newer of the two words that the checked word is taken from (``cur``)
reaches the input register at RCLK edge ``r``. Its record is formed
at edge ``r + 4 + D``, which is within the specification's 6 cycles beyond
the deskew delay. The record takes the timestamp as synchronized into the
receive domain at that edge. That value lags the timestamp counter: if
``T`` is the counter's value at the last LCLK edge at or before edge
``r + 4 + D``, the stamp lies between ``T - 7`` and ``T - 4``. This holds
while RCLK runs. A record formed at one of the first two edges after RCLK
resumes from a stop carries the stamp of the last edges before the stop,
when its word arrived.

Each lane holds one pending record. The lanes' pending records enter the
record FIFO in round-robin order, starting after the lane last taken, at
most one each RCLK cycle. A record that
finds its lane's slot still full is dropped, and the lane's drop count
(16 bits) goes up by one. A slot that empties into the FIFO on the same edge
takes the new record. The record FIFO holds 16 records, and one more waits
in its registered output.

Margin counts
~~~~~~~~~~~~~

While a margin window is open, each lane's margin count adds the number of
errors of each checked word, saturating at 255. A lane that is not LOCKED in
any cycle of the window reports 255, the worst value, whatever it counted.
So a dead lane never reads as a good point.

The window is a four-phase handshake in LCLK. The top raises ``win_open``;
the partition clears the counts, starts counting and lowers ``win_done``.
The top counts the dwell from the cycle in which it sees ``win_done`` low,
then lowers ``win_open``. The partition stops counting and raises
``win_done``, and ``win_counts`` then holds until the next window. A module
that does not answer either step within 256 LCLK cycles is skipped at that
point. A module whose receive side is in reset when a window opens answers
once it leaves reset, with every lane at 255, and is skipped if it has not
answered within 256 LCLK cycles. A receive reset inside an open window makes
every lane read 255.

Timestamp
---------

The timestamp counter counts LCLK cycles in 40 bits and wraps to 0. It runs
from reset and across rate changes. At 1.5 GHz it wraps every 733 s. Each
wrap adds one to every log's ``LOG_WRAPS`` count.

Registers
---------

A register address is 16 bits: bits 15:12 select the target (0 to 7 the
partition of that module, 8 the top) and bits 7:0 the register. Any other
target, or bits 11:8 not zero, is a bad address. An address that names no
register of its target is a bad address too.

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``CONTROL``
     - RW
     - 0
     - 0 ``GEN_ENABLE``; 1 ``RX_RESET`` (software receive reset); 2
       ``LOOPBACK`` (near-end); 11:8 ``PASS``
   * - 0x01
     - ``COMMAND``
     - WO
     -
     - 0 ``APPLY``; 1 ``CLEAR``; 2 ``PRESET``
   * - 0x02
     - ``STATUS``
     - RO
     -
     - 0 ``RX_ACTIVE``; 1 ``RX_IDLE``; 2 ``LOOPBACK_ON``; 31:16 lanes
       LOCKED, as the last completed snapshot of any lane saw them
   * - 0x03
     - ``USER_WORD``
     - RW
     - 0
     - 15:0
   * - 0x04
     - ``INJECT``
     - WO
     -
     - 15:0 ``LANES``; 19:16 ``BIT``
   * - 0x05
     - ``PRESET_LO``
     - RW
     - 0
     - 31:0 of the preset value
   * - 0x06
     - ``PRESET_HI``
     - RW
     - 0
     - 15:0, bits 47:32 of the preset value
   * - 0x07
     - ``SNAPSHOT``
     - WO
     -
     - 3:0 lane
   * - 0x08
     - ``SNAP_BITS_LO``
     - RO
     - 0
     - bit count 31:0
   * - 0x09
     - ``SNAP_BITS_HI``
     - RO
     - 0
     - bit count 47:32
   * - 0x0A
     - ``SNAP_ERRS_LO``
     - RO
     - 0
     - error count 31:0
   * - 0x0B
     - ``SNAP_ERRS_HI``
     - RO
     - 0
     - error count 47:32
   * - 0x0C
     - ``SNAP_STATUS``
     - RO
     - 0
     - 3:0 lane; 4 ``LOCKED``; 5 ``OVERFLOW``; 6 ``LOCK_LOST``; 31:16 drop
       count
   * - 0x10 + L
     - ``LANE_CONFIG``
     - RW
     - 0
     - 2:0 ``PATTERN``; 3 ``CHECK_ENABLE``; 7:4 ``SLIP``; 10:8 ``DESKEW``

``PATTERN`` and ``USER_WORD`` drive the generators at once. The checkers use
a copy held in the receive domain, which the partition takes from the LCLK
registers when the receive side leaves reset and on ``COMMAND.APPLY``.
``CHECK_ENABLE``, ``SLIP``, ``DESKEW``, ``PASS`` and the checkers' pattern
and user word change only then. An apply sends every checker to UNLOCKED,
and section Checker gives the words that each checker then skips.

``COMMAND`` takes its bits together, with ``APPLY`` first: ``CLEAR`` sets
every lane's counts, flags and drop count to 0, and ``PRESET`` sets both
counts of every lane to the preset value and clears the flags and drop
counts (``PRESET`` wins over ``CLEAR``). A write with no bit set still runs
the handshake. ``SNAPSHOT`` copies the lane's counts, flags and drop
count, all from one RCLK cycle, into the ``SNAP_*`` registers. A write to
``COMMAND`` or ``SNAPSHOT`` completes once the receive side has done it. It
completes at once with status ``RX_UNAVAILABLE`` and does nothing if the
receive side is in reset or RCLK is idle, and after 256 LCLK cycles with that
status if no answer came. A late answer is then ignored. A ``COMMAND`` or
``SNAPSHOT`` that timed out may still be carried out by the receive side once
RCLK runs again. A ``SNAPSHOT`` that timed out changes no ``SNAP_*``
register and no LOCKED lane of ``STATUS``. The copy made when
the receive side leaves reset is an internal apply. A register request that
arrives during it waits for it. Plain register reads and writes answer 3
cycles after their request.

``PASS`` selects the lanes checked when ``CHECKERS`` is less than 16: checker
``k`` checks lane ``PASS * CHECKERS + k``. A lane outside the pass reads 0
in ``STATUS`` and 255 as its margin count. In a snapshot its counts, flags
and drop count read 0, and ``SNAP_STATUS`` keeps its lane number. With fewer
than 16 checkers the counts, flags and drop count belong to the checker and
carry over to its new lane when an apply changes ``PASS``, unless ``CLEAR``
or ``PRESET`` comes with it. With 16 checkers ``PASS`` is ignored.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``TOP_STATUS``
     - RO
     -
     - 7:0 ``RX_IDLE`` of each module; 15:8 ``RX_ACTIVE``; 16 sweep busy
   * - 0x01
     - ``TS_LO``
     - RO
     -
     - timestamp 31:0; a read also copies bits 39:32 into ``TS_HI``
   * - 0x02
     - ``TS_HI``
     - RO
     - 0
     - 7:0, bits 39:32 from the last read of ``TS_LO``
   * - 0x03
     - ``TS_LOAD_LO``
     - RW
     - 0
     - 31:0
   * - 0x04
     - ``TS_LOAD_HI``
     - WO
     -
     - 7:0; the write loads the counter with ``{TS_LOAD_HI, TS_LOAD_LO}``
   * - 0x08
     - ``LOG_CONTROL``
     - RW
     - 0
     - 0 ``STOP_WHEN_FULL``
   * - 0x09
     - ``LOG_CLEAR``
     - WO
     -
     - 7:0, one bit for each module
   * - 0x10 + N
     - ``LOG_STATUS``
     - RO
     - 0
     - 7:0 next write index; 8 ``WRAPPED``; 9 ``FULL``
   * - 0x18 + N
     - ``LOG_COUNT``
     - RO
     - 0
     - records written since the log was cleared, 32 bits
   * - 0x20 + N
     - ``LOG_DROPS``
     - RO
     - 0
     - records not written because the log was full, 32 bits
   * - 0x28 + N
     - ``LOG_WRAPS``
     - RO
     - 0
     - timestamp wraps since the log was cleared, 16 bits
   * - 0x30 + N
     - ``OPERATING_POINT``
     - RW
     - 0
     - 4:0 phase; 11:8 Vref, driven on the module's ``phy_ctl`` outside a
       sweep
   * - 0x40
     - ``SWEEP_START``
     - WO
     -
     - any write starts a sweep; ignored while one runs
   * - 0x41
     - ``SWEEP_MODULES``
     - RW
     - 0
     - 7:0
   * - 0x42
     - ``SWEEP_RANGE``
     - RW
     - 0x0F001F00
     - 4:0 first phase; 12:8 last phase; 19:16 first Vref; 27:24 last Vref
   * - 0x43
     - ``SWEEP_TIMING``
     - RW
     - 0x00100040
     - 15:0 dwell; 31:16 settle, both in LCLK cycles, at least 1
   * - 0x44
     - ``SWEEP_STATUS``
     - RO
     - 0
     - 0 busy; 1 done (since the last start); 15:8 modules skipped since
       the last start

A ``TS_LOAD_HI`` write is for test. It can change many bits of the Gray
count at once, so stamps formed within 8 LCLK cycles after it are not
defined.

Logs
~~~~

Each module has an error log of 256 records in a 256 x 64 SRAM. The log
writer takes records from the partition's FIFO in order and writes each at
the next write index. In wrap mode (``STOP_WHEN_FULL`` 0) it goes on past
255 at 0, overwriting the oldest record. ``FULL`` is set once 256 records
have been written since the clear, in either mode, and ``WRAPPED`` at the
first overwrite (the 257th record in wrap mode). In stop mode a record that
finds the log full is counted in ``LOG_DROPS`` and not written, and the
write index does not move (it reads 0 once 256 records were written in stop
mode since the clear). ``LOG_CLEAR`` sets the write index, the flags and
all three counts to 0. It does not erase the SRAM. Up to two records that
the writer already holds when the clear comes are written after it, from
index 0, and counted.

Margin maps
~~~~~~~~~~~

Each module has two 256 x 128 SRAMs. Point (phase ``p``, Vref ``v``) is
stored in SRAM ``p[4]`` at address ``{p[3:0], v}`` and as point index
``{p, v}`` (0 to 511) in packets. Bits ``8L+7:8L`` hold lane ``L``'s margin
count.

A sweep runs over the modules in ``SWEEP_MODULES`` and the point range of
``SWEEP_RANGE``, phase in the outer loop and Vref in the inner one, both
counting up. A last value below the first counts up through the wrap to
0. The sweep first sets ``win_sweep`` to all eight modules and holds it for
32 LCLK cycles before it drives the first point. Then, at each point, it
drives the point on every swept module's ``phy_ctl``, waits the settle
time, opens the window on the modules whose RCLK is not idle, keeps each
open for the dwell time counted from that module's answer, closes it, waits
for each to answer, and writes each answering module's counts to its map.
The next point starts when every write is done. After the last point it
drives the operating points again, waits the settle time and 32 more LCLK
cycles, and clears ``win_sweep``. A settle or dwell of 0 counts as 1. A
module whose RCLK is idle at a point, or that has not answered the last
window, is skipped there, is marked in ``SWEEP_STATUS``, and its map word
for that point is not written. With ``SWEEP_MODULES`` 0 a sweep steps
through its points without a window or a map write and ends as usual.

Packets
-------

Every packet starts with a header word, marked by ``sop``. Bits 31:28 of the
header are the opcode and bits 27:24 a tag that the response repeats.

.. list-table::
   :header-rows: 1

   * - opcode
     - request
     - header bits 23:0
     - further words
     - response
   * - 0x1
     - write
     - 15:0 address
     - 1, the data
     - 0x9
   * - 0x2
     - read
     - 15:0 address
     - none
     - 0xA
   * - 0x3
     - log read-back
     - 18:16 module; 15:8 first index; 7:0 count minus 1
     - none
     - 0xB
   * - 0x4
     - margin read-back
     - 23:21 module; 20:12 first point; 8:0 count minus 1
     - none
     - 0xC
   * - 0x5
     - remote loopback request
     - 7:0 modules; 8 enable
     - none
     - 0xD

Header bits that the table does not name are ignored, and a response given as
the request repeats all 24 bits.

Responses:

.. list-table::
   :header-rows: 1

   * - opcode
     - response
     - header bits 23:0
     - further words
   * - 0x9
     - write done
     - 17:16 status; 15:0 address
     - none
   * - 0xA
     - read data
     - 17:16 status; 15:0 address
     - 1, the data (0 unless status is OK)
   * - 0xB
     - log data
     - as the request
     - 2 for each record, bits 31:0 then 63:32
   * - 0xC
     - margin data
     - as the request
     - 4 for each point, lanes 4k to 4k+3 in word k, lane 4k in bits 7:0
   * - 0xD
     - loopback request to the partner die
     - as the request
     - none
   * - 0xF
     - error
     - 3:0 the opcode that was refused
     - none

Header bits that the table does not name are 0.
Status is 0 for OK, 1 for a bad address and 2 for ``RX_UNAVAILABLE``.
Opcode 0x5 has no response of its own: the loopback request packet (0xD)
goes out on the same stream, and the partner die answers it by looping the
named modules' transmit lanes back into their receive lanes. A request with
another opcode gets an error packet. A word without ``sop`` where a header is
expected is dropped. A new ``sop`` in the middle of a request drops the
partial request, and that word is taken as the new header. Log and margin
read-backs wrap around within their log or map.

The block handles one request at a time, in order. It starts reading the
next request once the response to the last has been queued.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - log read-back against record writes on one SRAM
     - The read-back has the SRAM first. The log writer waits, the records
       wait in the partition's FIFO, and the FIFO drops nothing but what the
       arbiter drops when it is full. A record read returns the SRAM word as
       it was in the cycle of the read.
   * - margin read-back against sweep writes on one SRAM
     - The read-back has the SRAM first and the sweep write waits. A point
       read before its sweep write returns the old word.
   * - register write against a sweep
     - Writes to the sweep registers and to ``OPERATING_POINT`` take effect
       at once but a running sweep keeps the values it started with. The
       operating point is driven again when the sweep ends. A module outside
       ``SWEEP_MODULES`` drives its operating point throughout, and a write
       to it takes effect at once.
   * - counter read against counter update
     - A snapshot takes both 48-bit counts, flags and drop count from one
       RCLK cycle, with that cycle's update included.
   * - ``COMMAND`` against a snapshot
     - They cannot meet: the top sends one request to a partition at a time.
   * - ``LOG_CLEAR`` against a record write
     - The clear wins. A record taken from the FIFO in the same cycle is
       written at index 0 after the clear and counted.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
   * - ``lrst_n``
     - 16 ns (16 TCLK_LO cycles)
     - LCLK and PLL clock domains, all registers, counters, logs' write
       state and sequencer, every receive domain, and the SBCLK sides of
       both sideband FIFOs. The SRAM contents stay.
   * - ``sbrst_n``
     - 20 ns (16 SBCLK cycles)
     - the SBCLK sides of both sideband FIFOs
   * - ``CONTROL.RX_RESET``
     - 1 register write
     - the partition's receive domain: checkers, counts, pending records and
       the write side of its record FIFO

A reset of one side of a FIFO also clears the other side. A reset of the
write side first lets the read side drain the words already written, then
both pointers clear. Apart from that drain, until both sides
are out of reset and have seen each other, the FIFO is empty, ``rec_valid``
and ``sb_out_valid`` are 0 and ``sb_in_ready`` is 0. No stale word is
replayed.

* With ``lrst_n`` alone, a request that was partly taken is lost, and the
  words of it still to come are dropped since they have no ``sop``. A
  response that was partly sent is lost.
* With ``sbrst_n`` alone, the LCLK side drops the request it is assembling
  and the rest of the response it is sending, and goes back to waiting for a
  header. The register state is kept. A request whose words were all taken
  may still be carried out, but gets no response.

Every word taken after a reset is handled. ``sb_in_ready`` can rise before
the LCLK side can answer, and a request taken then waits in the FIFO and is
carried out and answered in order.
* With ``RX_RESET``, records already in the FIFO are still written to the
  log. RCLK may be stopped during the reset; the receive side then leaves
  reset at RCLK's first edges. With RCLK running at LCLK's rate,
  ``RX_ACTIVE`` reads 1 and the internal apply is done at most 49 LCLK
  cycles after the edge at which the partition answers the write that
  clears ``RX_RESET``. The path holds 12 two-flop crossings (the reset
  release, four ping round trips of the record FIFO, its ``alive``, and the
  apply's request and answer), each of which can take one cycle more than
  its shortest time.

An idle RCLK (no edge for 32 LCLK cycles) is a status only. The receive
state is kept, the log writer goes on draining the FIFO, and ``COMMAND`` and
``SNAPSHOT`` writes complete with ``RX_UNAVAILABLE``. In loopback the receive
root runs on LCLK, so it is never idle.

LCLK stops while ``lrst_n`` is low, since both clock gates of the switch
are held off. LCLK registers take their reset at LCLK's first edges after
``lrst_n`` rises, while the LCLK reset synchronizer still holds them, so
both PLL clocks must run when ``lrst_n`` rises. RCLK need not run.

The switch between rates runs without a reset. LCLK pauses for a few cycles
of each PLL clock and then runs at the new rate, and no state is lost.
``LOOPBACK`` reaches the receive clock root only once ``RX_RESET`` has been
1 for a cycle, and only while it stays 1. ``RX_ACTIVE`` is 1 while the read
side of the record FIFO is joined to its write side. ``RX_IDLE`` follows the
edges of the receive root alone, so it reads 0 in loopback and stays 0 during
``RX_RESET`` while RCLK runs.
