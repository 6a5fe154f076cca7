ECO 2: frame-abandoned flag and metal revision 0x01
===================================================

Release 2.2 adds bit 3 of ``SEQ_STATUS`` at 0x012, set when the sequencer
gives a frame up because ``ARM`` is clear, and reads 0x01 from ``REVISION``
at 0x003. *Acquisition front end: specification* describes both in its
sections "Shots and frames" (subsection "Frame abandoned flag (from release
2.2)") and "Metal revision (from release 2.1)", and the spares that the
change uses in "Spare cells". The registers are in *Acquisition front end:
interface*, section "Registers". The change is made on the metal layers
alone, on release 2.1's final top. The spare cells that release 2.1 placed
are wired into the function on Metal1 to Metal3, and no cell is added, moved
or removed.

``frame_abandoned.patch`` holds the change to the RTL, the reference model,
the case generator, the testbench and the revision testbench. Release 2.1's
files are not changed, so release 2.1 rebuilds from them and its locked
testbench still passes on it. ``make eco2-src`` copies the model and the
files that the patch touches to ``build/acq_top_eco2/src``, applies the
patch there and runs the patched generator, which writes every case into
``build/acq_top_eco2/src/tests/cases``. The patched testbench reads its
cases from that folder, since the locked fire case expects bit 3 clear.

The copy is synthesized in ``build/acq_top_eco2/synth`` as the reference
for equivalence. The layout change is made by ``flow/eco2/`` on release
2.1's final top, and is judged by ``signoff/acq_top_eco2.toml``.
