Placement 02: test_mode in the memory BIST mode
===============================================

The mode table holds only ``mbist_en`` high in the memory BIST mode. With
``test_mode`` left free, the timer followed it through the reset
synchronizers' test bypass into every reset pin at the functional clock::

    mbist  WNS -1.773 ns  TNS -344.7 ns  407 ends  test_mode -> bypass mux -> RESET_B (recovery)

The bypass exists for scan, which runs at 40 ns with ``test_mode`` high.
Memory BIST runs with ``test_mode`` low, so ``constraints/mbist.sdc`` holds it
at 0, with the reason written above the case analysis. With that, the mbist
mode times like func (WNS +0.228 ns, TNS 0 on the same trial layout). Shift
and capture time the bypass at 40 ns (WNS +0.921 ns).

The layout SDC holds ``test_mode`` at 0 as well, because at 8.333 ns the same
bypass missed recovery by 0.32 ns in a path that exists only in the scan
modes.
