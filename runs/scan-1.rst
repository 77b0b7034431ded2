Run scan-1: scan shift simulation of the stitched design
========================================================

``scripts/scan_shift_sim.sh`` wrote the netlist of the stitched database
of commit fbcc5ea (run place-4) with OpenROAD, built cell models from the
slow-corner Liberty with Yosys, and shifted 1,308 random bits through all
16 chains in Icarus at 10 ns, with ``scan_en`` at 1 and both resets held
released::

    scan_tb: chain  0  length  1179  expected  1179  inverted  PASS
    scan_tb: chain  2  length  1180  expected  1180  not inverted  PASS
    scan_tb: chain 15  length   188  expected   188  not inverted  PASS
    SCAN SHIFT PASS

Chains of odd length come out inverted, because SDFHx1 has only QN. The run
took about 9 minutes, 3.5 of them compiling. With chain 3's scan input cut
at its 601st flip-flop in a copy of the netlist, the script fails::

    chain  3  length -1 (inverted -1)  expected 1179  FAIL
    SCAN SHIFT FAIL

Only shift is checked, not capture, and both clocks run in phase. The
script was not run on the reworked RTL's stitched database.
