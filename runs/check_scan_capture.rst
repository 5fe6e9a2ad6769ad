Scan capture through the clock gates
====================================

In release 1.1.1 the 641 clock gates took ``test_mode`` as their test enable. In capture every
gate was therefore open, each register loaded whatever its enable said, and no scan pattern
could see a stuck or wrong enable. The RTL now gives the gates ``scan_en`` instead. ``make
scan_capture`` shows the difference on a stitched netlist: it loads every chain, gives one
``core_clk`` pulse with ``scan_en`` low and ``test_mode`` high, and shifts the chains out. A flop
behind a shut gate must come out with the bit it was loaded with, and every other flop with the
``D`` it had before its edge (``checks/README.rst``, Scan capture).

The new layout was not finished when the check was written, so it was run on release 1.1.1's
final netlist and chain list (the build of commit 41f124e) and on two copies of that netlist
made by ``checks/scan_capture.py --test-enable``:

::

    REL=<release 1.1.1 build>/build/flow
    python3 checks/scan_capture.py $REL/scan/chains.csv $REL/final/prehnite.v --test-enable scan_en \
      --out build/checks/scan_capture/rel111_scan_en.v
    make scan_capture test_scan_capture scan_shift test_scan_shift \
      SCAN_NETLIST=build/checks/scan_capture/rel111_scan_en.v SCAN_CHAINS_CSV=$REL/scan/chains.csv
    make scan_capture scan_shift SCAN_NETLIST=$REL/final/prehnite.v SCAN_CHAINS_CSV=$REL/scan/chains.csv

With every gate on ``scan_en`` the release netlist stands in for the new layout, and the check
passes. The bad input of ``test_scan_capture`` moves every gate back to ``test_mode``, and the
release netlist as built has them there already. Both fail on the flops behind shut gates, while
every flop behind an open gate or none still loads its ``D``:

::

    PASS chain 0: 820 flops judged after the capture
    NOTE gates: 641, 325 shut, 316 open, 0 unknown; bank array 288, 80 shut, 208 open
    NOTE flops: 7072 seen at the scan outputs, 2440 judged behind a shut gate, 3571 behind open gates, 933 ungated
    NOTE flops behind a shut gate whose D differs from their bit: 987, 266 in the bank array
    NOTE shut gates with such a flop: 291 of 325, 72 of 80 in the bank array
    NOTE flops not judged: 128 with an unknown D, 0 behind an unknown gate, 0 with an unknown bit; 0 hidden behind a falling-edge flop
    PASS shut gates: 2440 flops behind a shut gate kept their bit
    PASS open gates: 4504 flops behind open gates or none loaded their D
    PASS scan_capture

    FAIL chain 0: 101 of 820 judged flops wrong after the capture
    PASS chain 2: 820 flops judged after the capture
    FAIL shut gates: 1051 of 2440 flops behind a shut gate did not keep their bit, 330 in the bank array
    PASS open gates: 4504 flops behind open gates or none loaded their D
    FAIL scan_capture
    PASS test_scan_capture: the check fails flops that load behind a shut gate when test_mode opens every gate

The 1,051 wrong flops are the 987 whose ``D`` differs from their bit and the 64 ``DOUT``
registers of bank 7, whose gate was shut and whose ``D`` (the SRAM output) was unknown, so they
took X. Chain 2 passes even with every gate open, because none of its flops behind a shut gate
had a ``D`` that differed from its bit.

==========================================  ==========  ==========  ==============  ==============  ======
Netlist                                     Test        Chains      Behind a shut   Behind open     Result
                                            enable      passing     gate, kept      gates or none,
                                                                                    loaded
==========================================  ==========  ==========  ==============  ==============  ======
Release 1.1.1, as built                     test_mode   1 of 8      1,389 of 2,440  4,504 of 4,504  FAIL
Release 1.1.1, gates moved to ``scan_en``   scan_en     8 of 8      2,440 of 2,440  4,504 of 4,504  PASS
Bad input of ``test_scan_capture``          test_mode   1 of 8      1,389 of 2,440  4,504 of 4,504  FAIL
Release 1.2 layout                          scan_en     8 of 8      2,071 of 2,071  4,718 of 4,718  PASS
==========================================  ==========  ==========  ==============  ==============  ======

The gate and flop counts are the same in all three runs, since the pattern and the netlist are the
same and only the gates' test enable differs. The generator found 6,139 of the 7,072 scan flops
behind a gate, 320 of them behind two (the C2 audit's hold gate behind its unit gate), and 933
ungated. The 128 flops not judged are the ``DOUT`` registers of banks 0 and 4, whose gates were
open with the SRAM output unknown. They are 1.8% of the flops, against the limit of 10%. The 20
reset flags were set to 0 and 1 in turn, which held four banks' gates open and left the other
four on their enables. The scan shift passed on both release netlists as before (``PASS
scan_shift``, and ``test_scan_shift`` failed chain 3 alone on the copy). Each capture run took
about five seconds.

New layout
----------

On release 1.2's layout (commit d624bce, the same final DEF from the working tree and from the
release's clean clone) the check passes and its bad input fails:

::

    PASS chain 0: 865 flops judged after the capture
    NOTE gates: 631, 281 shut, 350 open, 0 unknown; bank array 288, 62 shut, 226 open
    NOTE flops: 6989 seen at the scan outputs, 2071 judged behind a shut gate, 3800 behind open gates, 918 ungated
    NOTE flops behind a shut gate whose D differs from their bit: 816, 220 in the bank array
    NOTE shut gates with such a flop: 260 of 281, 61 of 62 in the bank array
    NOTE flops not judged: 200 with an unknown D, 0 behind an unknown gate, 0 with an unknown bit; 0 hidden behind a falling-edge flop
    PASS shut gates: 2071 flops behind a shut gate kept their bit
    PASS open gates: 4718 flops behind open gates or none loaded their D
    PASS scan_capture

    FAIL chain 2: 262 of 810 judged flops wrong after the capture
    FAIL scan_capture
    PASS test_scan_capture: the check fails flops that load behind a shut gate when test_mode opens every gate

Every chain fails on the bad input. The 200 flops not judged (2.9%) are the ``DOUT`` registers of
banks 0, 1 and 5, whose gates were open, and the C1 decoder's ``data_raw`` byte from the delay
SRAM, all with the SRAM's unknown output as ``D``. No falling-edge register follows a rising-edge one in these chains,
so no capture is hidden in the unload. The scan shift passed on all eight chains (872 to 874
cycles).

Left out
--------

The check takes each gate's ``GATE`` value as given and judges only that the gate obeys it in
capture. Whether the enable logic is right is left to the equivalence proof and, on the RTL, to
``make gating``. Only one pattern is applied, and 34 of the 325 shut gates (8 of the 80 in the bank
array) had no flop whose ``D`` differed from its bit, so those gates were not shown to hold. The
simulation has zero delays, so the timing of the capture cycle is not judged. ``make signoff``
runs ``scan_capture`` through ``make checks`` and ``test_scan_capture`` with the other bad-input
tests.
