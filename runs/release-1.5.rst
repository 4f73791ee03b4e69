Run release-1.5
===============

Release 1.5 changes no layout and no RTL. The interface specification now
gives the outcome of the port's corner cases (subsections Transfers,
Accesses around a reset and After scan, and the saturation flag across a
cfg-only reset), the bench checks each of them on release 1.2's RTL and on
rtl/, and make prove-gates proves the four units that release 1.4 put
behind new clock gates equal to release 1.2's.

It was built from a clean clone of commit efe1963 into an empty build
folder. `make signoff SIGNOFF_FLAGS=--record` held the recovery patches to
the checkout, rebuilt release 1.1 and the release-1.2 ECO on it (DEF and
netlist hashes OK), signed off release 1.2, rebuilt release 1.3 from its
recovered sources (DEF and netlist hashes OK, GDS on its mask list), built
release 1.4 and signed it off, ran the project's checks on both layouts,
and ran the gate proof with its bad input. It took 5,849 s and exited 0.
`signoff run --release` then ran on each configuration on that build.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - delaware_tsc (release 1.2), --record
     - SIGNOFF PASS, 31 passed; rebuilt, levels and record not applicable
   * - delaware_tsc_150 (release 1.4), --record
     - SIGNOFF PASS, 30 passed; frozen, rebuilt, levels and record not applicable
   * - delaware_tsc, --release
     - SIGNOFF PASS, 32 passed (1,018 s)
   * - delaware_tsc_150, --release
     - SIGNOFF PASS, 31 passed (981 s)
   * - make prove-gates, make check-bad-proof
     - PASS, four units proved; the bad copy failed, as it must

Every layout rebuilt to the hashes of its release build: release 1.1 and
the release-1.2 ECO (eco/release-1.1.sha256, eco/release-1.2.sha256, both
GDS files on all 36 layers of their mask lists), release 1.3
(eco/release-1.3.sha256, GDS on all 36 layers of eco/release-1.3.masks)
and release 1.4 (DEF SHA-256 72bf9e2199b3, netlist bd5aaa50b640, the same
as run release-1.4's build; make did not yet check this hash, and
eco/release-1.4.sha256 with make check-release-1.4, which make signoff
now runs, holds it for later builds; run on this build it passed, and with
one digit of the DEF's hash changed it failed). The --record runs left runs/signoff.csv as it was, because every
recorded figure came out the same as in run release-1.4.

New cases
---------

Every case below is written from doc/interface.rst and passed on both
RTLs, in the simulator (make sim, make GRADE=150 sim) and in the sign-off's
bench, netlist simulation, coverage and mutant checks. None found a fault
of the design, so no layout changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Release 1.2's RTL
     - rtl/
   * - axi
     - Requests to an idle port: the ready cycle of writes with AW and W
       together or W trailing by 1 to 3 cycles, of reads, and of a read
       while AW waits for its W
     - pass
     - pass
   * - axi
     - A write and a read presented while a write response waits for
       bready, and while a read response waits for rready; a new write
       first presented in the cycle after a response handshake goes ahead
       of the held read
     - pass
     - pass
   * - axi
     - Back-to-back transfers with no idle cycle; a write and a read in one
       cycle with bready low; a write and a read both waiting; bvalid and
       rvalid never together; every response and read value, with a
       coefficient word of bank B written and read back
     - pass
     - pass
   * - core_reset
     - rst_core_n alone with samples streaming: ID, STATUS and BLOCKS reads,
       a CTRL write and read and window accesses during the reset, a TAP_A
       write and a window read presented in the first clk_cfg cycle after
       the rise, the refused writes shown to change nothing; every STATUS
       read judged by the edge of its address handshake through 18
       back-to-back reads at four reset phases
     - pass
     - pass
   * - cfg_reset
     - rst_cfg_n alone with samples streaming: a response dropped when the
       reset falls, requests held through the reset and served with the
       first values after it, a BLOCKS read and a window write in the first
       cycle after the rise, the holding register at 0 after the reset
     - pass
     - pass
   * - cfg_reset
     - A saturated block written while rst_cfg_n alone is low: stat_sat
       reads 0 after the release, the block's word carries bit 62, BLOCKS
       counted on, and the next saturated block sets stat_sat
     - pass
     - pass
   * - scan
     - 64 clk_scan cycles of shift, functional mode, both resets, then
       writes to ID and BLOCKS (SLVERR, nothing changes) and reads of both
     - pass
     - pass

Each new check was seen to fail on a copy of the bench with its expectation
made wrong (ready a cycle early or late, the read taken before the write,
the flag one edge early, the old holding value), and the axi and scan
cases fail on release 1.1's RTL, which answers OKAY to the read-only
writes. make check-bad-bench still fails the axi run there with its own
line. Every run still prints LATENCY 13 for each lane.

Three changes of rtl/tsc_axi.v in a scratch copy, run with the bench at
150 MHz, tested the reset and saturation cases against the RTL:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - stat_sat kept through a cfg-only reset (cleared only with the core reset)
     - cfg_reset fails: read 0018 expected 00000000 actual 00000641
   * - A saturation event during the cfg reset kept and reported after it
     - cfg_reset fails at the saturated block: read 0018 expected 00000000 actual 00000641
   * - Window accesses forwarded to the bridge while STATUS.core_reset is set
     - core_reset and cfg_reset pass: the port still answers SLVERR and reads
       zero, because a forwarded request waiting while the flag is set ends
       with SLVERR; the change is not visible at the ports

A port wrapper that delays a read's ready by one cycle, and one that lets a
read win a tie with a write, both failed the axi run.

The netlist simulation found one fault of the bench. The first scan case
held bready high through the shift, and on the routed release-1.2 netlist,
whose chains run through the port's response registers, the monitor
counted a pulse of chain data as a write response (run gatesim-new,
FAIL final/test=scan from every start: 10 write responses on the port, 9
expected). The RTL has no chains, so the RTL runs had passed. The
interface now states that the port's outputs carry chain data until both
resets, and the bench accepts no response and ignores the port for that
time (commit ea7fc38). The netlist simulation then passed all 24 runs on
both products (runs gatesim-new2 at 133.3 MHz and gs150 on release 1.4's
netlists).

Proof of the release-1.4 clock gates
------------------------------------

make prove-gates (scripts/gate_proof/) builds one miter a unit from release
1.2's recovered RTL and rtl/. The SRAM wrappers are cut out, so both copies
read the same free macro data after every edge and their macro inputs are
compared as outputs. Each gating cell is a latch model with the gated clock
(sby's multiclock mode, two solver steps a clk_core cycle). Both resets come
from the top's own synchronizers, with the raw reset low for the first
three cycles and free after, so resets in mid-traffic are covered.
scan_en and scan_mode are 0. Registers of the same name in both copies are
also proved equal, which lets induction close; the registers without reset
(the read registers, read_done and the loader's pending words) start free
in each copy and are left out, a pending word being compared once the
loader has filled it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Method
     - Length
     - Result
     - Time
     - Compared
   * - u_stats (tsc_stats)
     - k-induction
     - 12 clk_core cycles
     - proved
     - 37 s
     - outputs, the four banks' macro pins, registers of the same name
   * - u_coef (tsc_coef)
     - k-induction
     - 12 clk_core cycles
     - proved
     - 114 s
     - outputs, both banks' macro pins, registers, pending words once filled
   * - u_snapshot (tsc_snapshot)
     - k-induction
     - 12 clk_core cycles
     - proved
     - 3 s
     - 5 outputs, 14 macro pins of both buffers, 26 registers
   * - u_estimator (tsc_estimator)
     - k-induction, multipliers cut
     - 12 clk_core cycles
     - proved
     - 32 s
     - 7 outputs, 6 multiplier operand pins, 51 registers

No unit needed a bounded run. For a later change that needs one, the
longest load-to-use distance of a gated group is the LMS pair of u_coef,
about 40 cycles from its first load to lms_ready and up to a commit, which
the cover run reached at cycle 45; the read registers are used 3 cycles
after the grant, the write data and addresses one cycle after loading, and
the estimator's gradients one cycle later by the step.

The cover run reached a read answer from every bank, block writes, a
committed set, the LMS pair (cycle 45) and an LMS step, so no check passed
for want of traffic. The estimator's two multipliers (tsc_mult.v, the same
file in both releases) are cut out with their product shared and their
operands compared; uncut, no solver finished (Yices induction timed out at
902 s, ABC's pdr at 1,202 s, bmc3 stopped at 10 cycles), so the multipliers
themselves rest on simulation. make check-bad-proof proves a copy with
tests/cases/read_gate_stats_enable_ren.patch (the statistics read registers
clocked on the read itself) and fails it in BAD5,849 s on output
stat_rdata, as it must. The read gate checker's patch read_gate_reset_read_done
passes the proof: with the top's reset structure a read lost in the first
cycle of a core reset is never answered, so no output differs from release
1.2, and only the read gate checker finds it.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 133.3 MHz, release 1.4 run
     - 133.3 MHz, release 1.5 run
     - 150 MHz, release 1.4 run
     - 150 MHz, release 1.5 run
   * - Lines
     - 99.8% (896 of 898)
     - 99.8% (896 of 898)
     - 99.8% (921 of 923)
     - 99.8% (921 of 923)
   * - Branches
     - 99.2% (359 of 362)
     - 99.2% (359 of 362)
     - 96.5% (357 of 370)
     - 99.2% (367 of 370)
   * - Mutants, all
     - 29 of 30
     - 29 of 30
     - 29 of 30
     - 29 of 30
   * - Mutants, control logic
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - Faults of the release-1.2 change
     - 5 of 5
     - 5 of 5
     - 5 of 5
     - 5 of 5
   * - Twelve bench runs in the sign-off's simulator
     - 2.81 s
     - 2.73 s
     - 3.22 s
     - 2.84 s

The scan case's shift opens every clock gate, so each gated register takes
its hold branch. Ten branches are reached by it alone: rtl/tsc_coef.v
lines 398, 526 and 533, tsc_estimator.v 310 and 349, tsc_snapshot.v 257 and
264, and tsc_stats.v 68, 162 and 169. Three stay uncovered in both
products:

- tsc_axi.v:256, the default arm of the port's state case. No state code
  leads there.
- tsc_bridge.v:131, the drain taken when a cfg reset cancels a request in
  the clk_core cycles between the core's answer and the release of the
  request. The bench's cfg resets do not land in that window.
- tsc_stats.v:42, the negative saturation of a block's sum of y*d. No
  stimulus of the bench drives that sum below -2^37; it was not shown to be
  unreachable.

The one mutant that survives in both products is the one of earlier
releases, bit 1 of the lane-2 h2 pair difference in tsc_fir.v:127, which no
input reaches at TAPS = 5.

Figures
-------

Every figure of the sign-off reports and of make checks is the same as in
run release-1.4, for both products, but branch coverage at 150 MHz and the
bench's run time: the two runs' report.json files differ in no other
figure, and the logs of make checks differ in no line but times. The
figures in the README are therefore those of this run. One figure of run
release-1.4's record and README was wrong: setup slack at the fast corner
of release 1.4 is +2.229 ns in both runs' reports, not +2.237 ns; both are
corrected.

.. list-table::
   :header-rows: 1

   * - Figure
     - 133.3 MHz (release 1.2)
     - 150 MHz (release 1.4)
   * - Setup, func, slow / typ / fast
     - +0.643 / +2.395 / +3.069 ns
     - +0.502 / +1.676 / +2.229 ns
   * - Hold, func, slow / typ / fast
     - +0.235 / +0.145 / +0.093 ns
     - +0.207 / +0.156 / +0.056 ns
   * - Hold, shift, slow / typ / fast
     - +0.351 / +0.187 / +0.098 ns
     - +0.317 / +0.204 / +0.106 ns
   * - Power on the workload
     - 59.5 mW
     - 55.4 mW
   * - Static IR drop, worst rail
     - 1.59 mV (0.13%)
     - 1.44 mV (0.12%)
   * - Placed cells, utilization
     - 58,067, 55.7%
     - 59,307, 55.9%
   * - DRC, LVS
     - 0, pass
     - 0, pass

Not run
-------

- The gate proof covers functional mode only. Scan mode and the
  multipliers rest on simulation.
- The bench's scan run shifts no chain in the RTL; the shift through every
  chain is the project's scan shift check on the netlists.
- The bench does not time a write whose W arrives while the port is busy
  with another transfer.
