.. ======================================================================
.. runs.rst
.. Table of implementation runs
.. ======================================================================

==================
Paulownia-BPA runs
==================

1. Conditions
=============

Every run below is at revision A0 (1.30 ns on ``clk``), except those whose
stage names B0 or B1 (1.25 ns) or C0 (1.111 ns). Setup is timed at the slow corner (SS, 0.63 V,
100 C) and hold at the fast corner (FF), with 5% OCV derates on cells and
nets, 10% on the SRAMs, 39 ps setup and 8 ps hold uncertainty. Until the clock tree is built, clocks are ideal and parasitics are
placement estimates. The SRAM views are typical only, so every figure that
passes through an SRAM is an estimate. Hold before the clock tree is before
any hold repair.

2. Table
========

The table lists every run that decided something, with its record.

===== ========== =========== ============ ========= ========= =========== ========== ===== ============= ============================
Run   Level      RTL commit  Stage        WNS (ps)  TNS (ps)  Hold (ps)   Overflow   DRC   Cells / area  Record
===== ========== =========== ============ ========= ========= =========== ========== ===== ============= ============================
S1    bpa_slice  bb3c24d     3_place      -123.4    -1199.5   -6.4 (FF)   none (GR   n/a   39,963 /      slice_place_first.rst
                                                                          not run)         7,000 um2
S2    bpa_slice  a24a167     3_place      -124.1    -1066.9   -6.5        not run    n/a   40,048 /      slice_place_first.rst
                                                                                           7,019 um2
S3    bpa_slice  a24a167     3_place      +128.9    0         -7.1        not run    n/a   39,931 /      slice_place_first.rst
                                                                                           7,019 um2
S4    bpa_slice  f5695f7     3_place      +119.5    0         -6.5        0 (trial   n/a   40,127 /      slice_place_first.rst
                                                                          GR)              7,037 um2
S5    bpa_slice  7a34a03     sign-off     +106.9    0         +9.6 (FF)   4 edges    0     31,995        slice_signoff.rst
                                                                          over             (synthesis)
S6    bpa_slice  b44e211     sign-off     +127.5    0         +9.9 (FF)   0          0     40,692 /      slice_resize.rst
                                                                                           6,690 um2
T3    bpa_top    efd11ce     5_route      -40.1     n/a       -93 (test)  0          113   n/a           top_route_first.rst
T4    bpa_top    b44e211     sign-off     +64.5     0         +12.3 (FF), 0          0     n/a           top_signoff_first.rst
                             (stopped)                        -88.6 test
                                                              removal
S7    bpa_slice  b44e211     sign-off     +127.4    0         +9.9 (FF)   0          0     40,692 /      signoff_a0.rst
                             PASS                                                          6,690 um2
T5    bpa_top    b44e211     sign-off     +70.4     0         +12.6 (FF)  0          0     42,639        signoff_a0.rst
                             (no DRC)
S8    bpa_slice  b44e211     B0 ECO at    +77.4     0         +9.9 (FF)   n/a (no    n/a   40,692 /      slice_b0.rst
                             1.25 ns,                                     reroute)         6,690 um2
                             sign-off
                             (partial)
T6    bpa_top    b44e211     sign-off     +122.6    0         +17.3 (FF)  0          6,593 41,867        top_signoff_whole.rst
                             FAIL (DRC)
S9    bpa_slice  b44e211     sign-off     +127.4    0         +9.9 (FF)   0          0     40,692 /      top_signoff_whole.rst
                             PASS                                                          6,690 um2
T7    bpa_top    b44e211     sign-off     +109.3    0         +16.7 (FF)  0          0     40,428        top_signoff_whole.rst
                             OPEN (LVS
                             wells, tool)
S10   bpa_slice  b44e211     B0 sign-off  +77.4     0         +9.9 (FF)   0          0     40,692 /      slice_b0.rst
                             PASS, no                                                      6,690 um2
                             cell changed
T8    bpa_top    b44e211     B0 ECO at    +59.3     0         +16.7 (FF)  n/a (no    n/a   40,428        top_b0.rst
                             1.25 ns,                                     reroute)
                             sign-off
                             (partial)
H1    both       d1fe650     hold repair  slice     0         slice +5.6  not read   n/a   38,655 /      hold_repair.rst
                 (flow       trial to     +64.2,              top +1.8                     38,167
                 aa30cf5)    GDS          top +32.8           (flow)
S11   bpa_slice  d1fe650     release      +77.9     0         +10.7 (FF)  not read   0     40,752 /      release_1_0.rst
                             PASS                                                          6,617 um2
S12   bpa_slice  d1fe650     B0 release   +27.9     0         +10.7 (FF)  not read   0     40,752 /      release_1_0.rst
                             PASS, no                                                      6,617 um2
                             cell changed
T9    bpa_top    d1fe650     release      +72.9     0         +12.7 (FF)  not read   0     42,807        release_1_0.rst
                             FAIL (record
                             power only)
T10   bpa_top    d1fe650     B0 release   +22.9     0         +13.0 (FF)  not read   0     42,809        release_1_0.rst
                             FAIL (record
                             power only)
S13   bpa_slice  d1fe650     release 1.0  +77.9     0         +10.7 (FF)  not read   0     40,752 /      release_1_0.rst
                             PASS                                                          6,617 um2
S14   bpa_slice  d1fe650     B0 release   +27.9     0         +10.7 (FF)  not read   0     40,752 /      release_1_0.rst
                             1.0 PASS,                                                     6,617 um2
                             no cell
                             changed
T11   bpa_top    d1fe650     release 1.0  +72.9     0         +12.7 (FF)  not read   0     42,807        release_1_0.rst
                             PASS
T12   bpa_top    d1fe650     B0 release   +22.9     0         +13.0 (FF)  not read   0     42,809        release_1_0.rst
                             1.0 PASS
S15   bpa_slice  d1fe650     hold to 6 ps +98.4     0         +3.5 (flow) 1 edge     n/a   37,995 /      release_1_1.rst
                 (flow not   at missed                                                     6,444 um2
                 committed)  ends, GDS
T13   bpa_top    d1fe650     5_route      n/a       n/a       n/a         143% near  n/a   n/a           release_1_1.rst
                             stopped                                      (161.9,
                                                                          104.9)
T14   bpa_top    d1fe650     setup after  +91.0     0         -2.3 (flow) 0          n/a   35,091        release_1_1.rst
                             hold, clock
                             pins, GDS
S16   bpa_slice  d1fe650     derived      +104.9    0         +4.4 (flow) 0 edges    n/a   38,540 /      release_1_1.rst
                             margin 9 ps,                                                  6,481 um2
                             GDS
T15   bpa_top    d1fe650     derived      +99.8     0         +10.1       0          n/a   36,408        release_1_1.rst
                             margin       (flow)
                             14 ps, GDS
S17   bpa_slice  d1fe650     4_cts, 32    +80.6     0         +9.0        n/a        n/a   n/a           release_1_1.rst
                             sinks a leaf
S18   bpa_slice  d1fe650     4_cts, x8 to +67.3     0         +8.9        n/a        n/a   n/a           release_1_1.rst
                             x16f buffers
T16   bpa_top    d1fe650     clock pins   +77.5     0         +4.8 (flow) 0          n/a   36,222        release_1_1.rst
                             at the east
                             end, GDS
S19   bpa_slice  d1fe650     release 1.1  +121.3    0         +1.4 (FF)   not read   0     38,540 /      release_1_1.rst
                             (first) PASS                                                  6,481 um2
S20   bpa_slice  d1fe650     B0 release   +71.3     0         +6.0 (FF)   not read   0     38,542 /      release_1_1.rst
                             1.1 (first)                                                   6,481 um2
                             PASS
T17   bpa_top    d1fe650     release 1.1  +116.9    0         +9.2 (FF)   not read   0     36,408        release_1_1.rst
                             (first) FAIL
                             (clock port
                             buffers)
T18   bpa_top    d1fe650     B0 release   +66.9     0         +9.2 (FF)   not read   0     36,408        release_1_1.rst
                             1.1 (first)
                             FAIL (same)
T19   bpa_top    d1fe650     clock port   +92.8     0         +10.9       0          n/a   36,378        release_1_1.rst
                             buffers, GDS                     (flow)
S21   bpa_slice  d1fe650     release 1.1  +121.3    0         +1.4 (FF)   not read   0     38,540 /      release_1_1.rst
                             PASS                                                          6,481 um2
S22   bpa_slice  d1fe650     B0 release   +71.3     0         +6.0 (FF)   not read   0     38,542 /      release_1_1.rst
                             1.1 PASS                                                      6,481 um2
T20   bpa_top    d1fe650     release 1.1  +113.4    0         +10.3 (FF)  not read   0     36,378        release_1_1.rst
                             PASS
T21   bpa_top    d1fe650     B0 release   +63.4     0         +10.3 (FF)  not read   0     36,378        release_1_1.rst
                             1.1 PASS, no
                             cell changed
S23   bpa_slice  4d9310d     B0 with      +71.3     0         +6.0 (FF)   not read   0     39,102 /      b1_metal.rst
                             spares, PASS                                                  6,549 um2
S24   bpa_slice  5e94237     B1 first     +68.5     0         +6.0 (FF)   not read   0     39,102 /      b1_metal.rst
                             FAIL (rtl,                                                    6,549 um2
                             frozen,
                             record)
S25   bpa_slice  867a4cc     B1 rtl,      n/a       n/a       n/a         n/a        n/a   39,102        b1_metal.rst
                             frozen,
                             equiv PASS
T22   bpa_top    38ee83f     B1 flow,     -48.5     -48.5     +10.9       0          0     n/a           b1_metal.rst
                             first patch                      (flow)
                             place
T23   bpa_top    5e94237     B1 flow      +42.8     0         +10.9       0          0     n/a           b1_metal.rst
                                                              (flow)
T24   bpa_top    867a4cc     B1 first     +63.8     0         +10.3 (FF)  not read   0     37,050 /      b1_metal.rst
                             FAIL                                                          5,517 um2
                             (levels,
                             record)
S26   bpa_slice  b3d8a03     release 1.2  +121.3    0         +1.4 (FF)   not read   0     38,540 /      release_1_2.rst
                             PASS                                                          6,481 um2
S27   bpa_slice  b3d8a03     B0 release   +71.3     0         +6.0 (FF)   not read   0     39,102 /      release_1_2.rst
                             1.2 PASS                                                      6,549 um2
S28   bpa_slice  b3d8a03     B1 release   +68.5     0         +6.0 (FF)   not read   0     39,102 /      release_1_2.rst
                             1.2 PASS                                                      6,549 um2
T25   bpa_top    b3d8a03     release 1.2  +113.4    0         +10.3 (FF)  not read   0     36,378        release_1_2.rst
                             PASS
T26   bpa_top    b3d8a03     B0 release   +63.0     0         +10.3 (FF)  not read   0     37,050        release_1_2.rst
                             1.2 PASS
T27   bpa_top    b3d8a03     B1 release   +63.8     0         +10.3 (FF)  not read   0     37,050        release_1_2.rst
                             1.2 PASS
T1    bpa_top    (outline)   outline      n/a       n/a       n/a         n/a        n/a   n/a           top_outline.rst
T2    bpa_top    7d0db7f     3_place      +58.9     0         not run     not run    n/a   28,701 /      top_place_first.rst
                                                                                           4,186 um2
S29   bpa_slice  50b3f42 and C0 sign-off  +67.6     0         +5.1        0          0     39,366 /      c0_build.rst
                 C0 files    FAIL (ir)    (flow)              (flow)                       6,600 um2
S30   bpa_slice  same        C0 place,    +67.2     0         n/a         not run    n/a   36,223        c0_build.rst
                             11.34 um     (flow)
                             spares FAIL
T28   bpa_top    same        C0 flow      +22.2     0         +4.6        0          0     37,422 /      c0_build.rst
                                          (flow)              (flow)                           5,520 um2
T29   bpa_top    same        C0 place,    n/a       n/a       n/a         not run    n/a   37,055        c0_build.rst
                             16.74 um
                             spares FAIL
T30   bpa_top    same        C0 trunk,    +0.1      0         -7.4 (FF)   not run    n/a   n/a           c0_build.rst
                             4_cts, gated (flow)              TNS -266
                             nets apart
T31   bpa_top    152db89     C0 trunk,    +15.6     0         -6.8 (SS,   0          0     n/a           c0_build.rst
                             flat         (flat)              flat test)
S31   bpa_slice  9b6e19f     C0 M5 2.7    +50.9     0         +6.6        1 track    0     39,264 /      c0_build.rst
                             um, ir PASS  (flow)              (flow)      on 1 edge        6,560 um2
T32   bpa_top    5711acc     C0 hold ECO, +20.0     0         +3.7 (flat) 0          0     37,429 /      c0_build.rst
                             flat PASS    (flat)                                           5,499 um2
S32   bpa_slice  5711acc     C0 sign-off  +96.2     0         +5.6 (FF)   not read   0     39,264 /      c0_build.rst
                             FAIL (record                                                  6,560 um2
                             only)
S33   bpa_slice  9d5456a     release 1.3  +121.3    0         +1.4 (FF)   not read   0     38,540        release_1_3.rst
                             PASS
S34   bpa_slice  9d5456a     B0 release   +71.3     0         +6.0 (FF)   not read   0     39,102        release_1_3.rst
                             1.3 PASS
S35   bpa_slice  9d5456a     B1 release   +68.5     0         +6.0 (FF)   not read   0     39,102        release_1_3.rst
                             1.3 PASS
S36   bpa_slice  9d5456a     C0 release   +96.2     0         +5.6 (FF)   not read   0     39,264        release_1_3.rst
                             1.3 PASS
S37   bpa_slice  0bf0c9c     SRAM check   +121.3    0         -3.6 (FF)   not read   0     38,540        sram_check_derate.rst
                             derate, A0
                             FAIL (slack)
T37   bpa_top    0bf0c9c     SRAM check   +113.4    0         +10.3 (FF)  not read   n/a   n/a           sram_check_derate.rst
                             derate, A0
                             slack only
S38   bpa_slice  0bf0c9c     B0 ECO with  +71.3     0         +4.9 (FF)   not read   0     39,114        sram_check_derate.rst
                             derate, PASS
S39   bpa_slice  302e655     C0 mends,    not read  0         +1.9        not read   0     n/a           c0_mends.rst
                             A0 hold                          (flow)
                             margin
S40   bpa_slice  302e655     C0, 10 ps    not read  0         +10.3       not read   0     3,929 hold    c0_mends.rst
                             drift every                      (flow)                       buffers
                             end, not
                             taken
S41   bpa_slice  da2ed3f     C0, SRAM     +73.7     0         +5.5 (FF)   not read   0     39,269 /      c0_mends.rst
                             hold margin,                                                  6,615 um2
                             PASS
T38   bpa_top    b51c673     C0 mends,    +15.3     0         +5.9 (flat) 0          n/a   n/a           c0_mends.rst
                             FAIL         (flat)
                             (crossings)
S42   bpa_slice  5a8c04b     B1 with      +69.3     0         +4.9 (FF)   not read   0     39,114        c0_mends.rst
                             derate, PASS
T39   bpa_top    96f7edd     C0 crossing  +33.7     0         +9.2 (FF)   not read   0     38,385 /      c0_mends.rst
                             mend, PASS                                                    5,662 um2
T40   bpa_top    5a8c04b     B1 link      +62.5     0         +10.3 (FF)  not read   0     37,050 /      c0_mends.rst
                             mend, PASS                                                    5,517 um2
T41   bpa_top    0bf0c9c     B0 ECO with  +63.0     0         +10.3 (FF)  not read   0     37,050 /      sram_check_derate.rst
                             derate, PASS                                                  5,517 um2
T42   bpa_top    0bf0c9c     A0 with      +113.4    0         +10.3 (FF)  not read   0     36,378 /      sram_check_derate.rst
                             derate, FAIL                                                  5,436 um2
                             (levels)
S43   bpa_slice  6f74591     A0 with the  +176.7    0         +3.5 (FF)   not read   0     38,418 /      a0_mends.rst
                             mends, PASS                                                   6,448 um2
S44   bpa_slice  6f74591     B0 ECO on    +126.9    0         +4.9 (FF)   not read   0     38,976 /      a0_mends.rst
                             S43, PASS                                                     6,515 um2
T43   bpa_top    6f74591     A0 with the  +66.0     0         +8.8 (FF)   not read   0     37,963 /      a0_mends.rst
                             mends and                                                     5,598 um2
                             flat hold
                             ECO, PASS
T44   bpa_top    6f74591     B0 ECO on    +27.5     0         +8.8 (FF)   not read   0     38,642 /      a0_mends.rst
                             T43, PASS                                                     5,680 um2
S45   bpa_slice  7e51bf9     C0 with the  +73.7     0         +5.5 (FF)   not read   0     39,269 /      a0_mends.rst
                             bench, PASS                                                   6,615 um2
T45   bpa_top    7e51bf9     C0 with the  +33.7     0         +9.2 (FF)   not read   0     38,385 /      a0_mends.rst
                             bench, PASS                                                   5,662 um2
===== ========== =========== ============ ========= ========= =========== ========== ===== ============= ============================

Cell counts are placed standard cells without taps. Overflow is global-route
overflow; "trial GR" is a global route run outside the flow to judge
congestion before the clock tree.
