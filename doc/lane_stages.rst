==========================================  ======  ===================================================
Step                                        Stages  Contents
==========================================  ======  ===================================================
Differences and sums                        1       Dx, Dy, s, t, mx, my
Products                                    3       d^2, s t, t^2, s^2, K1, K2, meet test
Normalization                               1       shifts n, a, b
Root operand                                2       K1n K2n
Root                                        12      24-bit rounded root, two bits a stage
Perpendicular numerators                    2       r Dy, r Dx, alignment by u and v
Divide                                      10      20-bit rounded quotients hx, hy, two bits a stage
Solutions                                   1       both solutions in mm
Tests                                       3       range, r^2 window, z at both solutions
Score                                       2       z difference, score, threshold
Selection                                   1       better solution, candidate register
Total                                       38      the dividers for ex, ey run beside the root
==========================================  ======  ===================================================

This is the planned map; the design's own map replaces it once the lane is built.
