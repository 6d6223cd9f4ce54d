=======  ==================================================================================
Stage    Contents
=======  ==================================================================================
1        Dx, Dy, s as magnitude and sign, t, mx, my; z words and qualities taken
2        d^2 = Dx^2 + Dy^2, t^2, s^2, abs(s) t
3        K1, K2 and the meet test
4        shifts n, a, b; d2n, stn, K1n, K2n
5 - 6    abs(stn Dx), abs(stn Dy) and K1n K2n, as split products and then their sums
7 - 16   ex, ey divider: 20 quotient bits, two a stage (beside the root)
7 - 18   root of K1n K2n: 25 bits of 4 K1n K2n, three in the first stage and two a stage after
17       8 mx + ex and 8 my + ey, with the rounding in the adder's carry
19 - 20  abs(Dy) and abs(Dx) times the rounded root, aligned by u and v: the hx, hy dividends
21 - 30  hx, hy divider: 20 quotient bits, two a stage (in series with the root)
31       both solutions and the coordinate range test
32       x^2 + y^2 and the slope terms
33       z at each solution, the radius window
34       abs(z1 - z2), the vertex z and the z window
35       weighted quality and z difference
36       score clamp and threshold
37       choice between the solutions; candidate register
=======  ==================================================================================

LANE_LATENCY is 37 cycles, so a pair takes 39 cycles from the read of its partner to the candidate,
against 56. The lane holds 34,700 cells before scan at 924 ps (runs/lane_count.rst).
