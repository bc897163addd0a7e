Runs
====

One row for each run of the flow that decided something. Times are in
ns at the slow corner with 5% derates. Placement figures use estimated
wires. Area is the standard-cell area without the SRAMs.

===== ======== ============ ======== ======== ======== ======== ===== ============ ==========================
Run   Commit   Stage        WNS      TNS      Hold     Overflow DRC   Cell area    Record
                                                                       (um2)
===== ======== ============ ======== ======== ======== ======== ===== ============ ==========================
r01   a510428  place        -0.510   -3.277   --       --       --    1,163,299    ``r01_first_placement``
===== ======== ============ ======== ======== ======== ======== ===== ============ ==========================
