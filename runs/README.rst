Runs
====

Every run that decided something has a record beside this table.
``signoff.csv`` holds the main figures of the last whole sign-off run of each
level and is written by the sign-off command itself (``--record``). Slacks are
in ps at SS unless a column says otherwise, with 5% derates and 30 ps of setup
uncertainty. Hold is the worst of SS and FF. Overflow is the final global
route's tracks over the adjusted capacity, where a record gives it. Area is
the placed or routed cell area of the level's own cells.

The runs are listed in the following table.

=====  ==========  =========================  ===========  ========  =======  ========  ========  =====  ===========
Run    Level       Stage reached              Setup WNS    TNS       Hold     Overflow  DRC       Cells  Area (um2)
=====  ==========  =========================  ===========  ========  =======  ========  ========  =====  ===========
r01    both        synthesis                  n/a          n/a       n/a      n/a       n/a       see    see r01
r02    fpu_tile    detailed route, sign-off   +1.75        0         +4.78    0         0         10937  1,423.7
r03    smelt_fpu   placement (ideal clock)    +46.4        0         n/a      n/a       n/a       54581  7,400
r04    smelt_fpu   bench and mutants          n/a          n/a       n/a      n/a       n/a       n/a    n/a
r05    smelt_fpu   clock tree (CI)            +11.8        0         +6.4     n/a       n/a       66857  8,449.3
r05    smelt_fpu   global route (scratch)     -27.0        -252.9    -3.9     0         n/a       69961  8,951.6
r05    smelt_fpu   detailed route (scratch)   +39.2        n/a       +6.3     0         839       69961  8,832
r06    smelt_fpu   detailed route, A          +27.0        0         +7.6     0         0         68581  8,644.9
r06    smelt_fpu   detailed route, B          stopped      n/a       n/a      0         19        n/a    n/a
r06    smelt_fpu   detailed route, C          +26.1        0         +7.7     0         0         72240  8,885.3
r06    smelt_fpu   detailed route, D          -0.6         -0.6      +7.9     0         0         67700  9,414.3
r06    smelt_fpu   routed ECO, D              +4.8         0         +7.9     0         0         67700  9,414.3
r06    smelt_fpu   detailed route, E          +23.1        0         +8.7     0         0         67267  8,579.3
r07    smelt_fpu   final, sign-off run        +42.0        0         +7.8     0         0         70285  8,788.8
r08    both        bench, mutants, proofs     n/a          n/a       n/a      n/a       n/a       n/a    n/a
r09    both        synthesis at 2 and 4       n/a          n/a       n/a      n/a       n/a       see    see r09
r10    both        hand-off views, checks     n/a          n/a       n/a      n/a       n/a       n/a    n/a
r11    both        final, worst paths         +7.1 flat    0         +7.9     n/a       n/a       n/a    n/a
r12    both        synthesis, final counts    n/a          n/a       n/a      n/a       n/a       see    see r12
r13    smelt_fpu   global route, 15421fb      +9.5         0         -0.6     10,897    n/a       70285  n/a
r13    smelt_fpu   global route, run 8        -31.3        -502.9    -13.2    3,732     n/a       72131  n/a
r13    smelt_fpu   routed repair, run 5       +1.2         0         +6.4     5,002     n/a       n/a    n/a
r14    fpu_tile    final, release sign-off    +1.75        0         +4.78    0         0         10937  1,423.7
r14    smelt_fpu   final, release sign-off    +42.0        0         +7.8     10,897    0         70285  8,788.8
r15    fpu_tile    final, sign-off            +7.21        0         +6.71    0         0         10602  1,397.2
r16    smelt_fpu   proof of top mutant 5      n/a          n/a       n/a      n/a       n/a       n/a    n/a
r17    fpu_tile    final, sign-off 908f483    +25.9        0         +6.56    6         0         10350  1,366.2
r17    smelt_fpu   final, sign-off 908f483    +38.2        0         +6.59    7,330     0         68806  8,775.2
r17    smelt_fpu   route, zero-overflow tile  stopped      n/a       n/a      17,075    973       n/a    n/a
r18    both        hand-off pin access        n/a          n/a       n/a      n/a       n/a       n/a    n/a
r18    smelt_fpu   detailed route, cut LEF    stopped      n/a       n/a      9,970     7,102     n/a    n/a
r19    smelt_fpu   route, 1.1 cut tile LEF    stopped      n/a       n/a      13,812    7,131     n/a    n/a
r19    smelt_fpu   route, cut A (M5 margin)   stopped      n/a       n/a      13,832    216       n/a    n/a
r19    both        parent route, hand-off     n/a          n/a       n/a      n/a       0         n/a    n/a
r19    fpu_tile    final, sign-off 157712b    +25.9        0         +6.56    6         0         10350  1,366.2
r19    smelt_fpu   final, sign-off 157712b    +33.2        0         +6.81    11,605    0         69144  8,735.0
r20    smelt_fpu   power split of 1.2         n/a          n/a       n/a      n/a       n/a       69144  n/a
r20    smelt_fpu   global route, f1           +10.3        0         +4.3     12,239    n/a       61119  8,248.9
r20    smelt_fpu   routed repair, f1          +0.7         0         +6.9     12,239    0         n/a    n/a
r20    smelt_fpu   final, sign-off 01aa97d    +29.8        0         +5.53    12,239    0         62442  8,348.2
r20    fpu_tile    final, sign-off f26e62c    +25.9        0         +6.56    6         0         10350  1,366.2
r20    smelt_fpu   final, sign-off f26e62c    +26.5        0         +7.36    15,044    0         63968  8,546.7
r21    smelt_fpu   route stopped, f1          -50.0        n/a       +2.3     16,970    23        n/a    n/a
r21    smelt_fpu   global route, f6           -17.2        n/a       +1.0     11,514    n/a       n/a    n/a
r21    smelt_fpu   global route, f8           -30.4        -178.5    -8.0     11,549    n/a       n/a    n/a
r21    smelt_fpu   global route, f9           -99.7        -3,996.4  -0.4     22,381    n/a       n/a    n/a
r21    fpu_tile    final, sign-off d1e023a    +25.9        0         +6.56    6         0         10350  1,366.2
r21    smelt_fpu   final, sign-off d1e023a    +34.0        0         +3.96    11,549    0         64385  8,624.7
r21    smelt_fpu   final, sign-off 2497cb5    +34.1        0         +5.69    11,549    0         64394  8,623.8
=====  ==========  =========================  ===========  ========  =======  ========  ========  =====  ===========
