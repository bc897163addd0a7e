Runs
====

One row for each run of the flow that decided something. Times are in
ns, setup at the slow corner and hold at the worst corner, with 5%
derates. Placement figures use estimated wires, sign-off figures
extracted ones. Area is the standard-cell area without the SRAMs.

===== ======== ============ ======== ======== ======== ======== ===== ============ ==========================
Run   Commit   Stage        WNS      TNS      Hold     Overflow DRC   Cell area    Record
                                                                       (um2)
===== ======== ============ ======== ======== ======== ======== ===== ============ ==========================
r01   a510428  place        -0.510   -3.277   --       --       --    1,163,299    ``r01_first_placement``
r02   754b99d  sign-off     +0.100   0        +0.080   0        0     1,107,815    ``r02_first_signoff``
r03   c930f72  place        +0.532   0        --       --       --    1,008,554    ``r03_size_record``
r04   c930f72  eco          +0.644   0        +0.093   0        0     1,053,248    ``r04_ties_and_eco``
r05   23ec1ba  sign-off     +0.644   0        +0.093   0        0     1,053,248    ``r05_closure_signoff``
r06   6c24d45  release      +0.644   0        +0.093   0        0     1,053,248    ``r06_release``
r07   09c6e82  eco          +0.396   0        +0.057   0        0     835,058      ``r07_area_recovery``
r08   c2bbf31  sign-off     +0.615   0        +0.069   0        0     844,289      ``r08_signoff_1_1``
r09   e31f560  release      +0.615   0        +0.069   0        0     844,289      ``r09_release_1_1``
r10   69aca45  grt          +0.468   0        --       0        --    839,630      ``r10_floorplan_1_2``
r11   69aca45  sign-off     +0.546   0        +0.088   0        0     841,758      ``r11_signoff_1_2_first``
r12   d5fa9e9  sign-off     +0.515   0        +0.074   0        0     841,114      ``r12_signoff_1_2``
r13   856407f  release      +0.515   0        +0.074   0        0     841,114      ``r13_release_1_2``
r14   56d7e2f  eco          +0.270   0        +0.074   0        --    847,784      ``r14_eco_floored``
r15   ef7a21b  sign-off     +0.270   0        +0.074   0        0     847,784      ``r15_signoff_1_3``
r16   d3871b0  release      +0.270   0        +0.074   0        0     847,784      ``r16_release_1_3``
r17   542e5c1  slack        +0.346   0        +0.072   0        --    844,369      ``r17_base_1_4``
r18   9592ca9  slack        +0.476   0        +0.086   0        --    855,627      ``r18_spares``
r19   775b12a  sign-off     +0.476   0        +0.086   0        0     855,627      ``r19_signoff_1_4_first``
r20   be8b8d6  sign-off     +0.471   0        +0.078   0        0     856,194      ``r20_signoff_1_4``
r21   476484b  release      +0.471   0        +0.078   0        0     856,194      ``r21_release_1_4``
r22   3325a28  ECO sign-off +0.471   0        +0.078   0        0     856,194      ``r22_eco_1_5_bringup``
r23   28aba04  sign-off     +0.471   0        +0.078   0        0     856,194      ``r23_signoff_1_5``
r24   1c53d18  release      +0.471   0        +0.078   0        0     856,194      ``r24_release_1_5``
r25   b5bf731  power        --       --       --       --       --    856,194      ``r25_recovery_trials``
r26   dbb0e20  sign-off     +0.245   0        +0.112   0        0     850,643      ``r26_signoff_1_6``
r27   8de2e79  release      +0.245   0        +0.112   0        0     850,643      ``r27_release_1_6``
r28   20a80aa  slack        -0.361   -36.73   +0.112   --       --    850,643      ``r28_release_1_6_at_150mhz``
r29   20a80aa  power        +0.190   0        +0.100   0        --    863,954      ``r29_trials_150mhz``
r30   bb36989  sign-off     +0.190   0        +0.100   0        0     863,954      ``r30_signoff_1_7``
r31   1b887ca  release      +0.190   0        +0.100   0        0     863,954      ``r31_release_1_7``
r32   45ae269  grt          +0.239   0        +0.049   0        --    812,902      ``r32_sram512_first_placement``
r33   8766739  sign-off     +0.200   0        +0.090   0        0     850,438      ``r33_sram512_trials``
r34   8766739  sign-off     +0.200   0        +0.090   0        0     850,438      ``r34_signoff_1_8``
r35   6c966d8  release      +0.200   0        +0.090   0        0     850,438      ``r35_release_1_8``
r36   289e87f  sign-off     +0.181   0        +0.108   0        0     855,749      ``r36_sram512_power``
r37   4a67ba2  release      +0.181   0        +0.108   0        0     855,749      ``r37_release_1_8``
r38   65061e1  sign-off     +0.254   0        +0.084   0        0     --           ``r38_sram512_sweep_trial``
r39   f3fc0bb  sign-off     +0.254   0        +0.086   0        0     879,681      ``r39_signoff_1_9_first``
r40   611e1ab  sign-off     +0.010   0        +0.109   0        0     858,872      ``r40_signoff_1_9``
r41   09ebb38  release      +0.010   0        +0.109   0        0     858,872      ``r41_release_1_9``
r42   89f4360  sign-off     +0.117   0        +0.107   0        0     858,126      ``r42_clock_trunks``
r43   3e1bd26  release      +0.117   0        +0.107   0        0     858,126      ``r43_release_1_10``
===== ======== ============ ======== ======== ======== ======== ===== ============ ==========================

Rows r32 to r43 give the derivative's figures. Runs r42 and r43 also
signed off the base, whose figures their records give.
