r06: closure in the frozen outline and release 1.0
==================================================

1 Run
-----

Run r06 is ``make signoff THREADS=8`` on a clean checkout of commit 6075fe6, without
``--record``, followed by ``signoff run signoff/jessheim_dpd.toml --release`` on the
same checkout. The commit holds the outline goal of the limits, the mutant proofs and
the hand-off views. The layout is that of run r05, since nothing that the flow reads
has changed: the flow rebuilt it from the committed files, and every main figure
equals r05's. Both sign-off runs
ended SIGNOFF PASS with 31 checks passed and frozen, levels and faults not applicable,
and every own check of ``make signoff`` passed and failed on its damaged input.

The record check compared 17 main figures with runs/signoff.csv and found each within
its bound, and the goals check judged the die area of 3,242,324 um2 against the
outline goal of 3,242,400 um2. The rebuilt check found the abstract and the three
timing models in views/ equal to the ones built by ``make views``. The release run
applied the release bars with nothing open.

2 Figures
---------

The main figures of the run are given in the table below, with those of run r05.

==============================  ==================  ==================
Figure                          r05                 r06
==============================  ==================  ==================
Setup slack, slow               +0.725 ns           +0.725 ns
Hold slack, fast                +0.115 ns           +0.115 ns
Power, workload                 85.4 mW             85.4 mW
Static IR drop, VDD             0.111 %             0.111 %
Cells (synthesis)               63,565              63,565
Die area                        3.2423 mm2          3.2423 mm2
Record check                    written             17 of 17 within 2 %
Outline goal                    not judged          pass
Rebuilt views                   none listed         4 of 4 equal
Views check, worst difference   not run             7 ps (limit 20 ps)
==============================  ==================  ==================

The worst paths and the least slack of each interface, from the sign-off command's
timing of the run, are given below. Shift mode holds the scan ports, and its setup
paths end at the scan outputs with 10 ns of budget in a 40 ns period.

==================  =====  ==============  ==============
Interface           Mode   Setup at slow   Hold at fast
==================  =====  ==============  ==============
Modem input         func   1.816 ns        0.115 ns
Status output       func   3.232 ns        0.189 ns
DAC output          func   2.340 ns        0.189 ns
Feedback input      func   14.800 ns       0.131 ns
Scan input          shift  27.503 ns       0.121 ns
Scan output         shift  27.201 ns       0.230 ns
==================  =====  ==============  ==============

The five worst setup paths at slow in func mode run inside chain 1's actuator and
envelope (from +0.725 ns), and the five worst hold paths at fast in func mode start
at cfg_data and tx0 ports or in chain 1's update unit (from +0.115 ns). The lines are
in signoff/reports/r06_release_run.txt.

3 Not checked
-------------

The two surviving mutants stay unproved: the equivalence checker gave no answer for
either in 1,200 s (tools README, section 7). ``make prove-mutants`` is not part of
``make signoff`` or CI, because it takes about 40 minutes and ends without a proof.
The faults check had no project fault to plant. The clock latency figures are the
project's own OpenSTA measure on the views' SPEF, not a sign-off figure.
