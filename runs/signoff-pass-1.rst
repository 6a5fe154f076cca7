Whole sign-off, first pass
==========================

Both levels were brought up to date through GDS and judged with ``make
signoff``, after the two own checks that had failed were mended: the flat
clock skew with the SRAM clock pins, and ``scan_out_o[7]`` after reset. The
build's stages rerun on changed content, so the partition was laid out again
from its floorplan and the top from synthesis. The
run that counts is on the layouts of commit ``1dee49f``, with the make rule
that also passes ``--record`` to the partition's run. Builds and the own checks ran on 4 threads, the sign-off
command with ``-j 6``.

SRAM clock lead
---------------

The skew over flops and SRAM clock pins was 0.854 ns at the slow corner in
the recorded own checks, and 0.720 ns on the layouts of ``813bd0b``, where
the top's tree had since been rebuilt. In both, the earliest sinks were the
partitions' SRAM clock pins, which the tree step moved two buffers up their
branch (``clknet_3_*``), 0.43 to 0.46 ns ahead of their read data registers.
The flops alone spanned 0.379 ns on ``813bd0b``, so the lead set the figure.

The lead buys little that is needed. The read path had 1.37 ns of setup
slack in the partition, and the SRAM inputs have 6.2 ns. Only hold into the
SRAM uses it, because its data pins need 0.86 to 0.89 ns of hold at the slow
corner in this design and about 0.34 ns at the fast one. Each buffer level of
the partition's tree adds 0.2 to 0.3 ns, so no branch net leads by the 0.3 ns
of the old lower bound without a new buffer. We now take the SRAM clock one buffer up (``clknet_6_*__f``), a lead
of 0.18 to 0.22 ns, and let hold repair pad the SRAM inputs. The tree step
now stops with an error when no branch net fits, instead of leaving the
SRAM on its leaf.

::

  SRAM 0 clock: moved from clknet_leaf_49_clk_i to clknet_6_5__f_clk_i
  SRAM 0 clock (slow)              1.105 ns, read register 1.286 to 1.342 ns, lead 0.180 ns
  PASS  skew slow                    0.485 ns, from 2.832 to 3.317 (limit 0.8)
  note  skew slow, flops only        0.373 ns, from 2.945 to 3.317, SRAM clock pins left out

===================================  ================  ================  ================
Figure (slow corner unless noted)    own-checks run    ``813bd0b``       ``1dee49f``
===================================  ================  ================  ================
SRAM clock lead in the partition     0.43 to 0.46 ns   0.43 to 0.46 ns   0.18 to 0.22 ns
flat insertion delay, largest        3.422 ns          3.253 ns          3.317 ns
earliest SRAM clock pin, flat        2.568 ns          2.532 ns          2.832 ns
flat skew, flops and SRAM pins       0.854 ns          0.720 ns          0.485 ns
flat skew, flops only                0.513 ns          0.379 ns          0.373 ns
flat skew at the fast corner         0.334 ns          0.291 ns          0.194 ns
partition read path setup slack      1.371 ns          1.371 ns          1.100 ns
hold into the SRAMs, slow            --                +0.258 ns         +0.233 ns
hold into the SRAMs, fast            --                +0.072 ns         +0.082 ns
partition delay cells                --                174               222
===================================  ================  ================  ================

The specification's clock tree section now gives the lead of 0.1 to 0.3 ns
and the reason for it.

Scan chain ends
---------------

The last flop of each chain drives its scan output in ``func`` as well.
The top's chain 7 ended on ``u_regport.rdata_hold_q[21]`` and chain 8 on
``u_regport.reg_rdata_q[18]``, registers that the specification keeps
without a reset, so ``scan_out_o[7]`` stayed unknown for 250 ns after the
main reset. Both stitching scripts now end every chain on the last flop whose
reset pin traces back, through buffers and delay cells, to reset logic
rather than a tie cell, and still keep synchronizer first stages off the end.
On the placed and routed top the test agreed with the register names for all
3,660 flops (140 without a reset). The top's chains 7 and 8 now end on
``u_shotseq.shot_start_q`` and ``u_regport.tag_q``. The partition's chains
already ended on reset flops and kept their order. In the four-state run every
one of the 18 control bits is known from the release at 5,987.3 ns.

Sign-off
--------

``make signoff`` ended with::

  signoff: not signed off (acq_quad SIGNOFF PASS, acq_top SIGNOFF FAIL, own checks 9 passed and 0 failed)

The partition passed every check::

  SIGNOFF PASS acq_quad: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The top failed only its record, and two rows of ``signoff/pending`` stayed
open::

  FAIL  record       15 of 16 items passed, 0 s
          fail excepted_endpoints: 328, recorded as 14358 (within 0.02)
  SIGNOFF FAIL acq_top (not signed off): 28 passed; failed: record; open: equiv, rtl; not applicable: frozen, rebuilt, faults

The recorded 14,358 excepted endpoints came from the layout before the main
reset was driven from the lock filter's flop alone (``e31a69b``), when the
raw resets reached every main-clock register. With that change 328 are
excepted again, as in the records before it. Every other check passed,
crossings included. The open rows are the eight ``scan_in_i`` pins of the
partitions, which the RTL ties low and the chains feed from top flops, in
``equiv`` and ``rtl``.

Both levels were then judged once more with ``--record`` (``make
quad-signoff top-signoff SIGNOFF_FLAGS=--record``, 37 min), which renewed
``runs/signoff.csv`` from the same layouts. The figures equal the first
run's::

  SIGNOFF PASS acq_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN acq_top (not signed off): 28 passed; open: equiv, rtl; not applicable: frozen, rebuilt, faults, record

The design is therefore not signed off. The top stays open on the two
pending rows, and no row of ``signoff/pending`` could be removed.

=============================  ==================  ==================
Figure                         ``acq_quad``        ``acq_top``
=============================  ==================  ==================
setup slack                    +1.100 ns           +0.770 ns
hold slack                     +0.063 ns           +0.090 ns
standard-cell area             440,800 um2         384,260 um2
power                          35.96 mW            160.98 mW
IR drop, VDD and VSS           0.047 %, 0.045 %    0.375 %, 0.097 %
DRC                            862 rules, clean    862 rules, clean
=============================  ==================  ==================

The top's worst setup path is in the readout's normalizer
(``g_stage[1]`` to ``g_stage[2]`` of lane 2). The flat run finds the same
path at +0.671 ns, with every setup and hold slack met in both modes at both
corners (hold +0.082 ns at fast, the least). The own checks passed all nine:
scan shift through both levels' chains (2,229 and 2,230 flops in the
partition, 2,675 to 2,677 and 88 at the top), four states, decision latency
(edge 6), flat timing, utilization (52.48 %), both floorplan checks and the
analog supply. ``make own-check-cases`` on the same layouts ended with
``failing cases: 9 passed, 0 failed``.

Not run or unchecked
--------------------

An earlier ``make signoff``, with the two mends on ``813bd0b`` and so
without ``e31a69b``, passed the partition on the same layout and was stopped
by hand in the top's run after crossings had failed on the old main reset
(``rst_ni`` and ``u_regport.pll_rst_q`` reaching the partitions' ``rst_ni``
beside the synchronizer). Its own checks passed all nine. Its figures are
not used here. The typical corner is not timed flat, and the top's DRC
leaves density and the PLL's inside unchecked, as the command's notes say.
The scan shift covers shift alone, without a capture cycle.
