r20: clocked reset of the SRAM inputs, release 3.1 at both grades
==================================================================

1 Runs
------

Release 3.1 changes the core reset so that no SRAM input changes between clk edges
(specification, section 5.2), lays the new RTL out by the full flow of release 3.0
at the 177.333 MHz constraints, spare stage included, and signs it off at both
grades. The runs of this record are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Run
     - Command
     - Result
   * - r20a
     - ``make route THREADS=8`` on the first form of the change (not committed),
       with one synchronizer whose first stage fed both the port reset and the
       clocked reset, then ``signoff run signoff/jessheim_dpd.toml --only
       crossings,structure -j 4`` on a copy
     - crossings FAIL: "stage 1 of 2 (u_reset_sync.sample) must feed one flip-flop
       of its own clock and nothing else, and feeds u_reset_sync.clocked,
       u_reset_sync.synced"
   * - r20b
     - the same with two synchronizers (u_reset_sync for the port registers,
       u_clocked_reset_sync for the rest, commit e8f23a6), the trial checks, then
       ``signoff run ... -j 6 --record`` for both grades, stopped after the
       mutants check when the RTL changed again
     - crossings 6 of 6, structure 6 of 6; slack and electrical at both grades
       (setup +2.140 / +0.306 ns, hold +0.075 / +0.105 ns); every check up to
       mutants passed; two own checks failed (section 3)
   * - r20c
     - ``make route gds views THREADS=8`` with the delay line's address and write
       word reset synchronously (commits e151658 and 75c48f1), then reset-srams
     - reset-srams FAIL: LUT port A and the delay line accessed at every edge
       through the reset (section 2); superseded before sign-off
   * - r20d
     - ``make route gds views THREADS=8`` with the chain clock running in reset
       (commit feac4d1), every own check of ``make signoff`` one by one, then
       ``signoff run signoff/CONFIG.toml -j 6 --record`` for both configurations
       side by side (commits feac4d1 to 8e09c80)
     - every own check passed but prove-gated, which passed after the change of
       section 3; 133 MHz: every check
       passed but rtl, which ended in error on an unmapped memory (section 3);
       177.333 MHz stopped during drc when the RTL changed
   * - r20e
     - ``make route gds views THREADS=8`` with the capture unit's address pair
       packed (commit 99dc6a7), then ``signoff run signoff/CONFIG.toml -j 5
       --record --only`` the checks that give the recorded figures and the
       structural ones, both configurations side by side, and ``--only rtl``
       beside them (commits 99dc6a7 to 3595162)
     - 22 of 22 passed at each grade, rtl 7 of 7; runs/signoff.csv rewritten
       (commit 3595162)
   * - r20f
     - ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release`` on a clean
       checkout of 3595162 with an empty build folder
     - make exited 0: every own check passed with its bad input (reset-srams,
       reset-srams-bad and reset-srams-held-bad among them); final.def and final.v
       equal r20e's byte for byte (sha256 92ebf5b2... and d1e5d4ef...); 133 MHz:
       SIGNOFF PASS with the release bars, 31 passed, record 22 of 22;
       177.333 MHz: SIGNOFF PASS with the release bars, 31 passed, record 22 of
       22; ``signoff lock`` passes. Release 3.1 is released at both grades on
       3595162

2 Cause and fix
---------------

In release 3.0 rst_n cleared every clk-domain register at once, the registers on
the SRAM pins among them, and lut_ram, delay_ram and capture_ram passed those
registers straight to the macros. A fall of rst_n inside a macro's setup and hold
window (about 0.3 ns before to 1.0 ns after the edge at slow on port B) could write
nothing, the right word or a partly cleared word, at any address whose set bits
are a subset of the intended one. Timing did not see it, because the only bound on
the reset was the assertion's maximum delay.

The fix gives the core a second synchronizer, u_clocked_reset_sync, whose two flops
have no reset, so its output asserts and releases at clk edges. Every clk-domain
register takes it except the port registers (cfg_ready, the status port
registers, tx_strobe, the dac registers), which keep u_reset_sync's reset and read 0
as soon as rst_n falls. The port registers also take the clocked reset
synchronously, so they never leave reset before the core, and the reply queue is
not read while they are in reset. The registers on the SRAM pins reset
synchronously or have no reset, so each macro input changes only through a timed
clock-to-output path. A first form fed both resets from one first stage, which
sign-off's crossings check refused in r20a, since a first stage must feed one flop.

reset-srams then found a fault of the fix in r20c. The chain clock gate closed at
the edge where the clocked reset cleared the chain's enable, before the actuator's
LUT read enables and the delay line's command registers, which now reset
synchronously on that clock, saw an edge in reset. They kept their last value, so
port A of a LUT was read and the delay line written at every edge, through the
reset and after it until the chain was enabled again. The chain gate, like the
engine's, now opens while the clocked reset is low.

The bench run before and after, with reset-srams on release 2.1's RTL and on r20d's:

.. code-block:: text

   release 2.1 RTL, 7.519 ns
   BENCH FAIL reset_srams: u_chain0.u_lut_even.u_macro port B: B_MEN, B_WEN, B_ADDR,
     B_DIN changed 0.226 ns after a clk rising edge, not at one (chain 0 LUT_WRITE due
     at edge 1, rst_n 3 % into the cycle)
   BENCH FAIL reset_srams at 1850717.120 ns: SRAM inputs changed between clk edges
     368 times in all
   release 3.1 RTL (r20d), 7.519 and 5.639 ns
   PASS (42 core resets, 34 met a LUT write set up for the next edge, 108 LUT writes
     made after a fall)

3 Checks that followed the change
---------------------------------

Sign-off's rtl check of r20d ended in error, not in a difference: its reading of
the RTL turned the capture unit's two buffer address registers, an unpacked pair
without reset written from two gated clocks, into a memory that it could not map
("these cells are in no Liberty file and no [[macro]]: $mem_v2"). They are a packed
pair now, and the rtl check passed on r20e (7 of 7, run alone with ``--only rtl``).

Two own checks failed on the first layouts, because they compared with release
behaviour that the change alters on purpose. lut-trace found LUT port A reads in the
cycles after rst_n fell that release 2.1 did not make (capture_idle, resets and
realign); its monitors now hang on the top level and trace nothing while rst_n is
low. prove-gated found the reference delay line and the status unit unequal to
release 1.0. The status unit is now proved with its port reset driven by the core
reset, the edge at the end of a clear left to the removal check (``race: hold``),
and the rule on reset glitches off: without ``race: hold`` its witness was marked
``$race``, and a random simulation of 200,000 cycles with resets across edges found
no difference. The reference delay line left the list, since its SRAM pin registers
now clear one edge after release 1.0's in a reset and its proof ends NOT-EQUIVALENT
at ram_din in frame 4.

The sign-off draw on the release 3.1 RTL (r20d) has four survivors, against two
before. Two are release 2.1's window survivors, proved at their cut as before. Survivor
7 of the draw "all", the LUT update unit's port B command without its synchronous
reset, is equal at the ports, because the pipeline in front of it is cleared by
the same reset. It is proved at its cut with one reset edge, the request inputs held
at 0 in reset and the unit's own assertion as an assumption (update_ram_men_unreset,
10 s), and the same cut refuses the command held through reset. Survivor 93 of the
draw "control", LUT port A's memory enable held high outside scan, is invisible to
the bench, because the macro does nothing on an enable without a read. reset-srams
kills it with an access at the fifth edge after rst_n fell, now its second bad input
(reset-srams-held-bad).

4 Figures
---------

The sign-off and clock figures of both grades against run r19 (release 3.0) are
given in the table below. Sign-off figures are those of r20e and r19c, clock
figures those of ``make clock-latency``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - 133 MHz, r19
     - 133 MHz, r20
     - 177.333 MHz, r19
     - 177.333 MHz, r20
   * - Setup, worst of both modes, slow
     - +2.089 ns
     - +2.084 ns
     - +0.266 ns
     - +0.261 ns
   * - Hold, worst of both modes, fast
     - +0.096 ns
     - +0.109 ns
     - +0.096 ns
     - +0.109 ns
   * - Modem input, setup at slow / hold at fast
     - +2.295 / +0.123 ns
     - +2.480 / +0.115 ns
     - +0.472 / +0.123 ns
     - +0.657 / +0.115 ns
   * - Synthesized cells, cell area
     - 52,798, 1,227,612 um2
     - 53,084, 1,230,845 um2
     - same layout
     - same layout
   * - Spare cells, share of the cell area
     - 4,404, 3.93 %
     - 4,428, 3.95 %
     - same
     - same
   * - Utilization with / without spares
     - 59.97 / 58.45 %
     - 60.08 / 58.54 %
     - same
     - same
   * - Mean clock latency at slow, clk / fb_clk / port registers of clk and fb_clk
     - 2.210 / 0.885 / 2.191 and 0.881 ns
     - 2.269 / 0.849 / 2.270 and 0.806 ns
     - same
     - same
   * - clk register arrival spread at slow
     - 0.187 ns
     - 0.157 ns
     - same
     - same
   * - SRAM lead, least at slow / fast
     - 1.052 / 0.440 ns
     - 1.090 / 0.448 ns
     - same
     - same
   * - Hold buffers
     - 1,225, 0.91 %
     - 1,153, 0.85 %
     - same
     - same
   * - Power at typical
     - 71.16 mW
     - 70.85 mW
     - 94.87 mW
     - 94.47 mW
   * - Static IR drop, VDD / VSS
     - 0.143 / 0.082 %
     - 0.122 / 0.095 %
     - 0.191 / 0.109 %
     - 0.163 / 0.127 %
   * - Coverage, lines / branches
     - 99.4 / 98.9 %
     - 98.8 / 98.3 %
     - 99.4 / 98.9 %
     - 98.8 / 98.3 %
   * - Sample interval, training of 256 pairs
     - 4, 1,034 cycles
     - 4, 1,034 cycles
     - 4, 1,034 cycles
     - 4, 1,034 cycles

Coverage fell because the four branches that hold the port registers on the clocked
reset are reached only when the two synchronizers release apart, which no
simulation of the RTL does, and the scan bypass of the new synchronizer is not
exercised. The worst setup path at 177.333 MHz is still a LUT read, from
u_chain0.u_lut_odd A_DOUT[3] to the actuator's gain_odd[3].

5 Own checks
------------

Every own check of ``make signoff`` was run one by one on the build of r20d and
passed, prove-gated after the change of section 3, and ``make signoff`` ran them all
again in r20f. The new and changed ones are given in the table below.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - reset-srams
     - 42 resets at both periods, 34 of them meeting a LUT write set up for the next
       edge, 108 LUT writes made after a fall, no input change between edges, no
       late access, every LUT word read back as expected
   * - reset-srams-bad
     - release 2.1's RTL fails with "A_ADDR changed 0.226 ns after a clk rising
       edge, not at one" (0.169 ns at 5.639 ns)
   * - reset-srams-held-bad
     - LUT port A's enable held high fails with "port A accessed at rising edge 5
       after rst_n fell, only the first 4 may"
   * - lut-trace, host-reads
     - 13 and 4 runs equal to release 2.1 (765ae0e) in every reply, output change
       and LUT access while rst_n is high
   * - prove-gated
     - lut_ram, window_unit, envelope_unit, status_unit and feedback_fifo equal to
       release 1.0 from reset; reference_delay no longer in the list
   * - prove-mutant-cuts, prove-mutant-cuts-bad
     - five cuts pass on the release RTL (r20e), adaptation_history0 does not run;
       the held port B command and the frozen prev_q fail at their cuts
   * - check-scan, check-spares, abstract-compare
     - 16 of 16 chains shift (664 or 665 flops on clk, 168 spare flops among them);
       every cell within reach of each spare type; abstract equal to release 2.1's
       apart from the antenna figures of 199 of 284 pins

6 Excerpts
----------

A few lines of the reports of r20 (more in signoff/reports/r20_run.txt):

.. code-block:: text

   fail reset/rst_n: rst_n to u_reset_sync.sample: stage 1 of 2 (u_reset_sync.sample)
     must feed one flip-flop of its own clock and nothing else, and feeds
     u_reset_sync.clocked, u_reset_sync.synced                           (r20a)
   ERROR rtl          0 of 1 items passed, 146 s                         (r20d)
   PASS  rtl          7 of 7 items passed, 583 s                         (r20e)
   SIGNOFF PASS jessheim_dpd: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS jessheim_dpd_177: 31 passed; not applicable: frozen, levels, faults

7 Failed or unchecked
---------------------

- r20a failed sign-off's crossings check with one shared first stage, r20c failed
  reset-srams with the chain clock closing in reset, and r20d's rtl check ended in
  error on an unmapped memory (sections 2 and 3). Each was mended and run again.
- The record run r20e ran the checks that give the recorded figures and the
  structural ones; mutants, gatesim, macros, grid, antenna, drc and lvs ran only in
  the release run r20f, and rtl in a run of its own.
- The port registers' clear at the fall of rst_n may be sampled either way by the
  core registers that read them. That what this starts reaches no SRAM before the
  clocked reset rests on reading the RTL, not on a tool.
- No test makes the two synchronizers release apart, and the four branches for
  that case are not covered. A reset pulse shorter than three clk cycles is not
  tested.
- reset-srams sees no setup or hold window, reads back the LUTs only and runs one
  seed; the sign-off mutant check does not run it.
- prove-gated no longer proves the reference delay line against release 1.0, and
  the status unit's proof assumes its port reset driven by the core reset.
- The cut of mutant adaptation_history0 still does not run, and the cut proofs run
  by hand, outside ``make signoff``.
- ``make eco`` and the other targets of release 2.1's ECO were not run for this
  release. They run at 765ae0e.
- The SRAM cycle time at 177.333 MHz (DS-4) stays unchecked by any tool.
