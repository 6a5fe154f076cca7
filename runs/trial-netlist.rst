Trial netlist
=============

The first synthesis of both levels at full size, and global placement of both
on the planned floorplan, at 8.333 ns from the start.

Size
----

The partition came to 16,465 cells at a pre-trigger depth of 24 (commit
``0edc6bb``) and 17,165 at 32 (commit ``8bb8c82``), counting the four SRAMs
and every kept register before scan. The top's own logic came to 10,943 cells,
with the partitions and the PLL as black boxes.

=========================  ======  ==========  =======  ======
Level                      Depth   Cells       Flops    Target
=========================  ======  ==========  =======  ======
``acq_quad``               24      16,465      4,071    18,000
``acq_quad``               32      17,165      4,459    18,000
``acq_top``, own logic     --      10,943      3,660    11,000
=========================  ======  ==========  =======  ======

The depth was set to 32, the value in the accepted range of 16 to 32 nearest
18,000. Each channel is about 3,600 cells against the 4,100 planned: the gain
stage (about 735), the accumulator (730), the pre-trigger line (717 at 24) and
the interface gate (423) are the largest parts. The partition's control and
settings are about 2,300 against 1,600. Nothing was added to close the gap of
835 cells. In the top, the readout is 9,900 of the 10,943 cells, most of it in
the four receive buffers.

Placement
---------

Run from a clean clone at commit ``8bb8c82`` with ``make quad-place
quad-abstract top-place`` (4 threads). The top used the partition's early
abstract from that placement.

=========================  ============  ===========
Figure                     ``acq_quad``   ``acq_top``
=========================  ============  ===========
standard cells placed      19,593        14,486
standard-cell area (um2)   422,187       337,765
utilization                63.0%         46.5% of its own rows
setup WNS, slow (ns)       +0.769        +1.847
setup TNS (ns)             0             0
scan-enable tree           749 buffers   633 buffers
=========================  ============  ===========

The partition's worst paths are the running-mean loops of the DC removal
(``u_ch0.u_dc.mean_q[15]`` to ``mean_q[26]``, +0.769 ns), which the
specification makes a one-cycle recurrence, and the gain product (+0.803 ns).
The SRAM read path (``A_DOUT`` to ``u_chN.u_acc.rdata_q``) has +0.865 ns.
The top's worst paths are the normalizer's division stages (+1.847 ns) and
``rec_ready_i`` into the output slice (+1.863 ns). Both levels are inside the
5% of the period that the trial allows.

Placed utilization of the partition is 63.0% at the trial outline of
1,730 x 700 um, against the 52% target. The outline is reset at RTL freeze
from the routed area.

The top's placement check found three unconstrained endpoints: the two clock
output ports, which carry generated clocks, and the data input of the
``rst_reg_ni`` synchronizer, which had a maximum delay but no launching
clock. These are the next fixes to the constraints and the check.

Not run here: clock tree, routing, hold, both modes of sign-off, IR drop.
