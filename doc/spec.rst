Kiowa-RGBIR specification
=========================

Kiowa-RGBIR sits between the CSI-2 receiver and the ISP of the driver-monitoring camera processor. It takes the
sensor's 4x4 RGB-IR mosaic as a 12-bit AXI4-Stream, one pixel per clock, and gives the ISP a Bayer (RGGB by
default) frame with a full-resolution IR plane beside it, one 24-bit pixel per clock. Neither stream has
back-pressure, and the block never stalls. It is closed flat on sky130hd at 80 MHz for the automotive grade.

This page is the block's plan: the pipeline and its arithmetic, the stream rules, latency, clocks and resets, the
floorplan and the clock and power plans. What is seen at the ports and registers is in the Kiowa-RGBIR interface
specification.

Pipeline
--------

The datapath runs on ``pix_clk``. Each unit passes a stream of beats tagged with their row and column, at a fixed
latency, so an output line is one unbroken burst.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Job
     - Storage
   * - ``kr_stream_in``
     - input registers, line and frame counters, stream errors, frame configuration taken at TUSER, line period,
       the three flush rows at the end of a frame
     - flops
   * - ``kr_line_buffer``
     - six raw rows, one column of seven mirrored rows per clock
     - six SRAMs
   * - ``kr_tentative``
     - 7x7 window with column mirroring, tentative G over the 5x5 neighbourhood, tentative R, B and IR at the
       centre and the G differences the residual step needs
     - flops
   * - ``kr_guided_filter``
     - pair statistics, recursive column sums, three-pair window, coefficients through one shared reciprocal,
       residual step
     - four SRAMs
   * - ``kr_unmix``
     - matrix choice by the local IR/G ratio, the Bayer site's row of the 4x3 matrix, four multiplies
     - flops
   * - ``kr_matrix_store``
     - the active set of ``NUM_MATRICES`` matrices and ``NUM_MATRICES-1`` thresholds, loaded after the TUSER
       that takes a commit
     - flops, gated by bank
   * - ``kr_resample``
     - output registers and packing of the IR plane beside the Bayer sample
     - flops
   * - ``kr_csr``
     - ``cfg_clk`` front end, handshake crossing, register decode, the staging set
     - flops, gated by bank

The line buffer keeps rows r-3 to r+2 while row r+3 streams in, so the window is centred on output row r. Row y
lives in SRAM y mod 6. A row is 160 groups of eight pixels, and a group is packed into three 32-bit words, so a
row uses 480 of the 512 words. For every group each SRAM is read three times, and the SRAM whose row leaves the
window is then written three times with the live row at the same addresses: six accesses in eight clocks on port 0.
Port 1 of every macro is tied off.

The guided filter keeps its column sums per pair of cell columns (four pixels). A pair's 191 bits take six words,
and pair p lives in SRAM p mod 4, so each of these SRAMs sees one pair every sixteen clocks with six reads and, on
even output rows, six writes.

Algorithm
---------

This section defines the arithmetic of the datapath exactly. The reference model follows it bit for bit, and the
testbench holds the RTL to the model. All arithmetic is on integers. ``>>`` on a signed value is an arithmetic
shift, so it rounds toward minus infinity, and clamp(lo, hi, v) saturates v to the range. A pixel is addressed as
(y, x), row and column inside the frame, with the origin at the pixel that carries TUSER. W and H are the frame
width and height taken at TUSER, and NP = W/4 is the number of pairs of cell columns.

Mosaic
~~~~~~

The sensor repeats a 4x4 pattern. With v = y mod 4 and u = x mod 4, the site colours are:

.. list-table:: Input mosaic
   :header-rows: 1
   :stub-columns: 1
   :widths: 20 20 20 20 20

   * - v \\ u
     - 0
     - 1
     - 2
     - 3
   * - 0
     - B
     - G
     - R
     - G
   * - 1
     - G
     - IR
     - G
     - IR
   * - 2
     - R
     - G
     - B
     - G
   * - 3
     - G
     - IR
     - G
     - IR

G sits where v + u is odd, IR where both are odd. A 2x2 cell (rows 2k and 2k+1, columns 2j and 2j+1) holds two
G, one IR and one R or B. Pair P is the block of two cells in columns 4P to 4P+3, and it holds four G, two IR, one
R and one B in every cell row.

Borders
~~~~~~~

Samples outside the frame are mirrored about row 0 and row H-2, and about column 0 and column W-2:

- y < 0 reads row -y, and y > H-1 reads row 2(H-2) - y.
- x < 0 reads column -x, and x > W-1 reads column 2(W-2) - x.

Because W is a multiple of 8 and H is even, 2(W-2) and 2(H-2) are multiples of 4, so a mirrored coordinate is the
negative of the original modulo 4 and every site keeps its colour. At W = 1280, columns 1280, 1281 and 1282 read
columns 1276, 1275 and 1274, and columns -1, -2 and -3 read 1, 2 and 3. Note that the last column is not the
mirror axis, so column W reads column W-4, not W-2. Mirroring about the last column would put R samples on B sites,
because R and B sit two columns apart. The datapath never reaches more than three rows or columns beyond the frame,
and the minimum frame is 16 x 8, so one reflection is always enough. We write m(y, x) for the raw sample after
mirroring.

Tentative interpolation
~~~~~~~~~~~~~~~~~~~~~~~

The tentative stage gives all four planes at the centre pixel and tentative G on the 5x5 neighbourhood that the
residual step needs. Tentative G is

- G_t(y, x) = m(y, x) at a G site,
- G_t(y, x) = (m(y-1, x) + m(y+1, x) + m(y, x-1) + m(y, x+1) + 2) >> 2 elsewhere.

All four neighbours of a non-G site are G. Tentative G at a site outside the frame is computed by the same formula
from mirrored samples, not copied from the mirrored site. The two differ only in rows H and H+1 and columns W and
W+1, where the mirror axis is not the site's neighbour, and the formula is what a 7x7 window of mirrored samples
gives directly.

For each plane X in {R, B, IR}, the offset set S_X of the centre site holds the offsets (dy, dx) with dy and dx
each between -2 and 2 whose site, by its unmirrored coordinates, has plane X, keeping only those at the smallest distance
dy² + dx². Its size n_X is 1, 2 or 4, and L_X = log2(n_X). At a site of plane X the set is {(0, 0)}. The rule gives
the following sets, where a dash marks the plane of the site itself.

.. list-table:: Offset sets by site type
   :header-rows: 1
   :widths: 12 8 27 27 26

   * - (v, u)
     - Site
     - S_R
     - S_B
     - S_IR
   * - (0, 0), (2, 2)
     - B
     - (0, ±2), (±2, 0)
     - \-
     - (±1, ±1)
   * - (0, 2), (2, 0)
     - R
     - \-
     - (0, ±2), (±2, 0)
     - (±1, ±1)
   * - (0, 1), (2, 3)
     - G
     - (0, +1)
     - (0, -1)
     - (-1, 0), (+1, 0)
   * - (0, 3), (2, 1)
     - G
     - (0, -1)
     - (0, +1)
     - (-1, 0), (+1, 0)
   * - (1, 0), (3, 2)
     - G
     - (+1, 0)
     - (-1, 0)
     - (0, -1), (0, +1)
   * - (1, 2), (3, 0)
     - G
     - (-1, 0)
     - (+1, 0)
     - (0, -1), (0, +1)
   * - (1, 1), (3, 3)
     - IR
     - (-1, +1), (+1, -1)
     - (-1, -1), (+1, +1)
     - \-
   * - (1, 3), (3, 1)
     - IR
     - (-1, -1), (+1, +1)
     - (-1, +1), (+1, -1)
     - \-

The tentative value and the G difference of each plane are

- X_t = (sum over S_X of m(y+dy, x+dx) + (n_X >> 1)) >> L_X, 12 bits,
- D_X = n_X · G_t(y, x) - sum over S_X of G_t(y+dy, x+dx), signed, at most n_X · 4095 in magnitude, 15 bits.

At a site of plane X, X_t is the raw sample and D_X is 0. Every sample used lies in rows y-3 to y+3 and columns x-3
to x+3, which is the 7x7 window that the line buffer and the tentative stage provide.

Block statistics
~~~~~~~~~~~~~~~~

The guided filter takes its statistics per pair and cell row. Cell row k is rows 2k and 2k+1, read through row
mirroring, so cell row H/2 is rows H-4 and H-5. From the 2x4 block of pair P we form:

.. list-table:: Cell values of one pair and cell row
   :header-rows: 1
   :widths: 15 45 20 20

   * - Value
     - Definition
     - Largest
     - Bits
   * - g
     - sum of the four G samples
     - 16,380
     - 14
   * - r, b
     - the R sample, the B sample
     - 4,095
     - 12
   * - i
     - sum of the two IR samples
     - 8,190
     - 13
   * - vGG
     - (g · g) >> 4
     - 16,769,025
     - 24
   * - vRG, vBG
     - r · g, b · g
     - 67,076,100
     - 26
   * - vIG
     - (i · g) >> 1
     - 67,076,100
     - 26

The filter works on block means, so the G of a pair is g/4 and its IR is i/2. One value g serves as the guide in
every sum of a pair and cell row. The shifts bring all four products to the scale of a product of two block means
times a power of two.

Column sums
~~~~~~~~~~~

Each pair keeps eight recursive column sums C_X, one for each cell value. Each field has f fraction bits below
the cell value's own LSB. The 191 bits of a pair are stored in six 32-bit words, and word j holds bits
[32j+31:32j] of the set. Bit 191 is written as zero.

.. list-table:: Column-sum fields of one pair
   :header-rows: 1
   :widths: 10 10 8 8 14 22 28

   * - Field
     - Value
     - f
     - Bits
     - Position
     - Words
     - Largest (limit)
   * - C_G
     - g
     - 7
     - 22
     - [21:0]
     - 0[21:0]
     - 4,193,280 (4,194,303)
   * - C_R
     - r
     - 8
     - 21
     - [42:22]
     - 0[31:22], 1[10:0]
     - 2,096,640 (2,097,151)
   * - C_B
     - b
     - 8
     - 21
     - [63:43]
     - 1[31:11]
     - 2,096,640 (2,097,151)
   * - C_I
     - i
     - 7
     - 21
     - [84:64]
     - 2[20:0]
     - 2,096,640 (2,097,151)
   * - C_GG
     - vGG
     - 0
     - 25
     - [109:85]
     - 2[31:21], 3[13:0]
     - 33,538,050 (33,554,431)
   * - C_RG
     - vRG
     - 0
     - 27
     - [136:110]
     - 3[31:14], 4[8:0]
     - 134,152,200 (134,217,727)
   * - C_BG
     - vBG
     - 0
     - 27
     - [163:137]
     - 4[31:9], 5[3:0]
     - 134,152,200 (134,217,727)
   * - C_IG
     - vIG
     - 0
     - 27
     - [190:164]
     - 5[30:4]
     - 134,152,200 (134,217,727)

Pair P lives in guided-filter SRAM P mod 4 at addresses 6(P div 4) to 6(P div 4) + 5, one word per address in word
order. At W = 1280 each of the four SRAMs holds 80 pairs in 480 words. Pair 0 is at addresses 0 to 5 of SRAM 0,
pair 5 at addresses 6 to 11 of SRAM 1, and pair 319 at addresses 474 to 479 of SRAM 3.

Recursive update
^^^^^^^^^^^^^^^^

With v_X(k) the cell value of field X in cell row k, the state after cell row 1 and after each later cell row is

- C_X(1) = (v_X(0) + v_X(1)) << f_X,
- C_X(k) = (C_X(k-1) >> 1) + (v_X(k) << f_X) for k = 2 to H/2.

The first form is the second one started from C_X(0) = v_X(0) << (f_X + 1), so the top of the frame repeats its
first cell row and nothing carries over from the previous frame. The weights are 1 for the newest cell row, then
1/2, 1/4 and so on, with the first cell row taking the remaining weight, so they always sum to 2. By induction
C_X never exceeds 2 · v_max · 2^f, which is the largest value in the field table, and no field can overflow.

Output rows r = 2kc-2 and r = 2kc-1 use the state after cell row kc, that is kc = (r >> 1) + 1. On an even output
row the newest cell row is rows r+2 and r+3, the bottom two rows of the row's 7-row window, and the update for it
is made while that row is produced. Odd output rows only read. Output rows 0 and 1 use cell rows 0 and 1 (rows 0
to 3), and output rows H-2 and H-1 use cell row H/2, which is rows H and H+1 mirrored to H-4 and H-5. The centroid
of the vertical weights lies half a row below an even output row and half a row above an odd one.

The halving drops bit 0 of the state, so a state can read up to one LSB low. A mean field (f = 7 or 8) keeps these
losses far below a code, but they are the main source of error in var and cov, as the error section shows.

Window
^^^^^^

The horizontal window spans three pairs:

- Wn_X(P) = C_X(P-1) + C_X(P) + C_X(P+1), with C(-1) taken as C(1) and C(NP) as C(NP-2).

This mirrors whole pairs, which is not the same as the sample mirroring at the borders. The window sums are two
bits wider than the fields: sG = Wn_G has 24 bits, sR, sB and sI have 23 bits, Wn_GG has 27 bits and Wn_RG, Wn_BG
and Wn_IG have 29 bits. The window holds a total weight of 6 block rows, so in codes the block means and moments are

- mean G = sG / 3072, mean X = sX / 1536 for X in {R, B, IR},
- E[G²] = Wn_GG / 6, E[X·G] = Wn_XG / 24.

Coefficients
~~~~~~~~~~~~

Every pair gets one set of coefficients a_R, a_B and a_I for each output row, through one reciprocal shared by the
three planes. Because 3072² = 36 · 2^18, the window sums give 36 times the variance and the covariances in Q18
without a division:

- var_q = max(0, 6 · Wn_GG · 2^18 - sG · sG), which is 36 · var(G) · 2^18,
- cov_q_X = 6 · Wn_XG · 2^16 - 2 · sX · sG, which is 36 · cov(X, G) · 2^18, signed.

With eps_eff = max(EPSILON, 16) from the register taken at TUSER and e_q = 36 · eps_eff · 2^18:

- flat = (var_q < e_q),
- den = var_q + e_q, n = bit length of den, s = n - 16, den_n = den >> s,
- recip = floor((2^32 - 1) / den_n),
- cov_n_X = clamp(-2^19, 2^19 - 1, cov_q_X >> s),
- a_X = 0 if flat, else clamp(-8192, 8191, (cov_n_X · recip) >> 22).

So a_X is cov/(var + eps) in signed Q10, from -8 to just under 8. The offset b = mean X - a · mean G is never
formed, because it cancels in the residual step. The clamp of cov_n changes no result: a clamped cov_n gives a
product of at least 2^35 in magnitude, which the final clamp saturates anyway.

.. list-table:: Widths in the coefficient path
   :header-rows: 1
   :widths: 40 25 35

   * - Quantity
     - Bits
     - Range
   * - 6 · Wn_GG · 2^18, sG · sG, 6 · Wn_XG · 2^16, 2 · sX · sG
     - 48
     - below 1.59 · 10^14
   * - var_q
     - 48, unsigned
     -
   * - cov_q_X
     - 49, signed
     -
   * - e_q
     - 40
     - 150,994,944 at eps 16, below 2^40 at eps 65,535
   * - den
     - 48
     - at least 2^27
   * - n, s
     - 6 each
     - n from 28 to 48, s from 12 to 32
   * - den_n
     - 16
     - 2^15 to 2^16 - 1
   * - recip
     - 17
     - 65,537 to 131,071
   * - cov_n_X
     - 20, signed
     -
   * - cov_n_X · recip
     - 37, signed
     -
   * - a_X
     - 14, signed
     - Q10

Residual step
~~~~~~~~~~~~~

For pixel (r, x) with pair P = x >> 2 and the coefficients of that pair and row:

- X_f = clamp(0, 4095, X_t + ((a_X · D_X + 2^(9 + L_X)) >> (10 + L_X))) for X in {R, B, IR}.

The filter models X as a · G + b near the pixel. We form the estimate at the centre and at the same-plane sites
S_X, take the residuals X - (a · G + b) at those sites, average them as the tentative value does, and add the
average back to the centre's estimate:

X_f = a · G_c + b + (1/n) · sum over S_X of (X_s - a · G_s - b) = X_t + a · D_X / n_X.

The b terms cancel, so only a is needed. The averaging is bilinear at these distances. The product a_X · D_X fits
28 bits signed, the correction is at most 32,760 in magnitude (17 bits signed) and is rounded half up. At a site of
plane X, D_X is 0 and X_f is the raw sample. Where the guide is flat, a is 0 and X_f is the tentative value.

Unmixing and Bayer phase
~~~~~~~~~~~~~~~~~~~~~~~~

The matrix index m is the number of thresholds j (0 to NUM_MATRICES-2) with I_t · 256 >= thr_j · G_t, where I_t
and G_t are the tentative IR and G of the centre and thr_j is an unsigned 16-bit ratio in Q8. The thresholds need
not be sorted. Where G_t is 0 every comparison holds and m = NUM_MATRICES-1. The products take 20 and 28 bits.

The output colour of pixel (r, x) follows from the Bayer phase in CONTROL[1:0]:

- (py, px) = ((r & 1) ^ phase[1], (x & 1) ^ phase[0]),
- (0, 0) is R (matrix row c = 0), (0, 1) and (1, 0) are G (c = 1), (1, 1) is B (c = 2).

.. list-table:: Bayer phases
   :header-rows: 1
   :widths: 15 25 60

   * - Phase
     - Pattern
     - Colour at (0, 0), (0, 1), (1, 0), (1, 1)
   * - 0
     - RGGB
     - R, G, G, B
   * - 1
     - GRBG
     - G, R, B, G
   * - 2
     - GBRG
     - G, B, R, G
   * - 3
     - BGGR
     - B, G, G, R

Row c of matrix m holds four signed 12-bit Q10 coefficients k[c][0..3] for the inputs (R_f, G_t, B_f, I_f), at
coefficient index 4c + j. The output sample is

- out = clamp(0, 4095, (k[c][0] · R_f + k[c][1] · G_t + k[c][2] · B_f + k[c][3] · I_f + 512) >> 10),

where each product takes 24 bits signed and the sum 26. The output word carries the IR plane beside the sample,
TDATA = {I_f, out}. With the reset matrices (1024 on the diagonal) the output is R_f, G_t or B_f by site.

Fixed-point error
~~~~~~~~~~~~~~~~~

Finding R1 of the design review showed that column sums cut to fit the SRAMs could not resolve var(G) of ordinary
texture. The pair layout keeps every cell value exact and gives the means 7 or 8 fraction bits. We measured what remains against
the same filter in floating point: the same cell values and recursive weights, the same window and pair mirroring,
but exact means, exact var and cov, a = cov/(var + eps) without quantization, the same flat rule on its own var, and
X_f = X_t + a · D_X/n_X without rounding.

Error sources and bounds
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: Error sources, fixed point minus floating point
   :header-rows: 1
   :widths: 40 25 35

   * - Source
     - Effect
     - Bound
   * - floor of g²/16 in each cell (a square is 0, 1, 4 or 9 mod 16)
     - E[G²] low
     - below 9/16 code²
   * - floor of i·g/2 in each cell
     - E[IR·G] low
     - below 1/8 code²
   * - halving of C_GG and C_XG (f = 0), each state below 1 LSB low
     - E[G²], E[X·G] low
     - below 1/2 and 1/8 code²
   * - halving of C_G (f = 7) and C_X (f = 8)
     - mean G low by below 3/3072, mean X by below 3/1536 code
     - var high by below mean G/512, cov high by below (mean X + 2 mean G)/1024
   * - den_n, recip, cov_n and the shift to Q10
     - a
     - below 1.5/1024
   * - rounding of the residual term
     - X_f
     - 1/2 code

The second moments are computed exactly from the window sums, so the error of var is the error of E[G²] less
twice the mean times the error of the mean. The largest term is this mean times LSB error. It grows with the level
and reaches 8 codes² for var and 12 codes² for cov at full scale. The bounds the specification sets, per pair and
per pixel, are therefore:

- -(9/16 + 1/2) <= var error <= mean G / 512 codes²,
- -1/8 (R, B) or -1/4 (IR) <= cov error <= (mean X + 2 mean G) / 1024 codes²,
- \|a error\| <= (Bc + \|a\| · Bv) / (var + eps) + 1.5/1024, with Bv and Bc the larger side of the two bounds
  above and var the fixed-point value,
- \|X_f error\| <= (bound on \|a error\|) · \|D_X\| / n_X + 1/2 code where both models make the same flat
  decision,
- the two flat decisions may differ only where the floating-point var lies within eps - mean G/512 to eps + 1.07.

Measured error
^^^^^^^^^^^^^^

The comparison runs on the reference model with one command, which checks every pair and pixel against the bounds
above and fails on any excess:

.. code-block:: sh

   python3 model/float_compare.py

The figures below are from that run on one thread (35 frames of 192 x 256 at each epsilon, about 3 s, no excess).
Noise frames have independent Gaussian noise on every plane around levels 100, 500, 1000, 2000, 3500 and 4000. The
textured frames are grey and coloured ramps, stripes of period 8, 12, 20 and 24, a grey and a coloured zone plate,
and two of them again with noise of sigma 20. The coloured frames have R = 0.6 G + 300, B = 0.3 G + 900 and
IR = 3600 - 0.8 G. The a columns count all pairs before the flat rule and, under "textured", only the pairs that
neither model takes as flat. X_f counts the pixels of pairs that both models decide alike, and the last column is
the share of pairs decided differently.

.. list-table:: Fixed point minus floating point (var and cov in codes², X_f in codes)
   :header-rows: 1
   :widths: 12 6 14 8 14 8 9 9 9 9 8 8

   * - Frames
     - Eps
     - var min, max
     - var rms
     - cov min, max
     - cov rms
     - a max
     - a rms
     - a textured
     - X_f max
     - X_f rms
     - Flat diff
   * - flat
     - any
     - 0, 0
     - 0
     - 0, 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - noise 10
     - 16
     - -0.80, 7.31
     - 2.04
     - -0.19, 10.71
     - 3.33
     - 0.424
     - 0.090
     - 0.412
     - 10.30
     - 0.47
     - 6.13%
   * - noise 10
     - 64
     -
     -
     -
     -
     - 0.145
     - 0.038
     - 0.064
     - 1.48
     - 0.02
     - 0.11%
   * - noise 10
     - 256
     -
     -
     -
     -
     - 0.039
     - 0.012
     - none
     - 0
     - 0
     - 0
   * - noise 20
     - 16
     - -0.85, 7.12
     - 2.02
     - -0.19, 10.70
     - 3.36
     - 0.332
     - 0.041
     - 0.332
     - 11.23
     - 0.57
     - 0.03%
   * - noise 20
     - 64
     -
     -
     -
     -
     - 0.127
     - 0.024
     - 0.103
     - 4.63
     - 0.31
     - 1.49%
   * - noise 20
     - 256
     -
     -
     -
     -
     - 0.036
     - 0.010
     - 0.019
     - 1.23
     - 0.02
     - 0.01%
   * - noise 40
     - 16
     - -0.82, 7.25
     - 2.01
     - -0.19, 10.50
     - 3.29
     - 0.197
     - 0.013
     - 0.197
     - 12.84
     - 0.40
     - 0
   * - noise 40
     - 64
     -
     -
     -
     -
     - 0.105
     - 0.010
     - 0.105
     - 6.76
     - 0.36
     - 0.01%
   * - noise 40
     - 256
     -
     -
     -
     -
     - 0.033
     - 0.006
     - 0.024
     - 2.43
     - 0.24
     - 0.34%
   * - texture
     - 16
     - -0.86, 4.88
     - 1.19
     - -0.19, 7.39
     - 2.34
     - 0.148
     - 0.022
     - 0.107
     - 74.06
     - 0.41
     - 0
   * - texture
     - 64
     -
     -
     -
     -
     - 0.124
     - 0.007
     - 0.124
     - 50.67
     - 0.38
     - 0
   * - texture
     - 256
     -
     -
     -
     -
     - 0.057
     - 0.002
     - 0.043
     - 19.03
     - 0.30
     - 0

var and cov do not depend on epsilon, so they are given once per group. Flat frames are exact, because a constant
cell value makes every halving exact. The error of var and cov follows the level, as the bounds say:

.. list-table:: Largest var and cov error against the level, noise of sigma 20 (codes²)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - var max
     - mean G/512
     - cov max
     - (mean X + 2 mean G)/1024
   * - 100
     - 0.01
     - 0.22
     - 0.23
     - 0.33
   * - 500
     - 0.63
     - 1.01
     - 1.35
     - 1.51
   * - 1000
     - 1.55
     - 1.98
     - 2.58
     - 2.96
   * - 2000
     - 3.34
     - 3.93
     - 5.16
     - 5.89
   * - 3500
     - 6.43
     - 6.86
     - 9.23
     - 10.29
   * - 4000
     - 7.12
     - 7.84
     - 10.70
     - 11.76

The largest X_f errors of the textured group come from the zone plate where its period nears the pair width. There
the block means alias, var is small while D_X reaches thousands of codes, and a is large (down to -7 for R) and far
from the scene's colour ratio in both models. A relative error of a few percent in a then gives tens of codes. The
fixed point stays inside its bound there, and the filter itself, not its arithmetic, sets the result. Where the two
models decide the flat rule differently, the output jumps by a · D_X/n_X in one model only, up to 64 codes in these
frames. That is the step of the flat rule itself, moved by at most the var error.

Two cases
^^^^^^^^^

On a grey ramp G = R = B = IR = 1000 + 10x, R sits 5 codes above the block mean of G in one cell row and 15 below it
in the next, while G changes by 40 codes from pair to pair. One g serves every sum of a pair and cell row, so the
offset between R and G depends on the cell row only and does not correlate with G across the window. The floating
point a is then exactly var/(var + eps) = 1066.7/(1066.7 + eps) on every row, which is 1 less the regularization,
and the fixed point keeps within 0.005 of it:

.. list-table:: Grey ramp, inner pairs, every row
   :header-rows: 1
   :widths: 15 30 20 35

   * - Eps
     - a fixed point
     - a float
     - R_f against the ramp, inner columns
   * - 16
     - 0.9844 to 0.9902
     - 0.9852
     - exact
   * - 64
     - 0.9424 to 0.9482
     - 0.9434
     - within 1 code
   * - 256
     - 0.8057 to 0.8105
     - 0.8065
     - within 2 codes

The bound on the a error at these pairs is 0.006 to 0.017. The R_f departure at larger eps is the regularization
of the filter, which shrinks a below 1.

In the second case R rises from 0 to a flat 1000 over rows 16 to 47 while G falls from 3000 to faint vertical
stripes whose pair means are 1998, 2000 and 2002 (B and IR follow R). From row 96 down the floating-point cov is
below 0.001 codes².
The fixed-point C_R approaches its final value from below and settles one LSB short, because the halving of an odd
state rounds down, so mean R reads 3/1536 low and cov reads 2000 · 3/1536 - 1/8 = 3.78 codes² high on every row.
var is 0.89 to 3.56 codes² (the window sees one stripe of each value, and less at the border pairs), below any
eps, so the flat rule sets a = 0 in both models. Before the flat rule a would be 0.19 to 0.22 at eps 16, 0.06 at
64 and 0.015 at 256. Over the whole frame X_f differs from floating point by at most 0.66 code.

Minimum epsilon
^^^^^^^^^^^^^^^

A flat area must read as flat, so that it passes the tentative values unchanged. The floating-point var of a
flat area is 0, and the fixed point overstates var by at most mean G/512, which is 8 codes² at full scale (7.12
measured at level 4000). EPS_MIN = 16 is twice this bound, so no area whose guide is flat is taken as texture at
any level, whatever the register holds. A value of 8 would leave no margin at full scale.

The same mean times LSB error limits the accuracy of a near the flat threshold. At eps = 16 on bright noise,
a differs from floating point by up to 0.41 on pairs that both models take as textured, and X_f by up to 12.8
codes (RMS 0.4 to 0.6). At eps = 64 the figures are 0.11 and 6.8 codes, and at the reset value of 256 they are
0.02 and 2.4 codes. Programs that need a within about 0.05 of the floating-point filter in nearly flat, bright
areas should therefore keep eps at 256 or above. The minimum of 16 only guarantees the flat decision.

Stream rules
------------

A frame starts with TUSER on its first pixel. A line is exactly W pixels on consecutive clocks, with TLAST on
the last one. Width, height, Bayer phase and epsilon are taken from the registers at TUSER, and a pending matrix
set is committed there, so every frame runs on one configuration.

.. list-table:: Stream limits
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Rule
   * - width W
     - multiple of 8, 16 to 1280
   * - height H
     - even, 8 to 2046
   * - horizontal blanking
     - the first beat of the next line at least 32 clocks after the TLAST beat (31 clocks without a beat between
       them); after a line that ends without TLAST, the next TUSER may follow at once
   * - vertical blanking
     - the next TUSER no earlier than 4T after the first pixel of line H-1, where T is the period from the start
       of line H-2 to the start of line H-1

At the end of a frame the last three output rows need rows H to H+2, which are mirrored copies of rows H-4 to
H-6 still in the line buffer. The block makes them itself, as three flush rows started T, 2T and 3T after line
H-1, so they keep the pace of the input. The next frame's first row overwrites the SRAM that holds row H-6, so it
may only start once the last flush row has read it: that is the 4T rule. At 1280 x 960 and 60 frames/s (a
1,376-clock line) the frame has 969 line times, so nine lines of vertical blanking leave a margin of five.

A malformed frame is flagged and dropped. The flags are sticky in STATUS.

.. list-table:: Malformed input
   :header-rows: 1
   :widths: 25 45 30

   * - Flag
     - Case
     - Outcome
   * - LINE_SHORT
     - TLAST before column W-1
     - frame abandoned
   * - LINE_LONG
     - no TLAST at column W-1
     - frame abandoned
   * - GAP
     - TVALID low inside a line
     - frame abandoned
   * - FRAME_SHORT
     - TUSER before line H-1 has ended
     - the new frame starts
   * - FRAME_LONG
     - pixels after line H-1 and before the next TUSER
     - the pixels are ignored; the first of them in a frame raises the flag
   * - BLANKING
     - TUSER earlier than the 4T rule allows
     - flush rows abandoned, the new frame starts
   * - CONFIG
     - width or height out of range at TUSER
     - frame ignored

A line error abandons the frame: the input is ignored until the next TUSER, and no output row of a later line
starts. The row of the cut line is sent whole, also when the cut comes before its first beat, unless the next TUSER
comes less than W clocks after that line's first pixel; that TUSER ends it as it ends a cut row (Kiowa-RGBIR
interface specification, section ISP stream). Pixels before the first TUSER after reset are ignored.

Output row r is one burst of W beats. It starts 40 clocks after the first pixel of input row r+3 (41 on the speed
grade): the receiver takes its first beat at the 40th rising edge after the one at which the block takes that
pixel. For the last three rows, the flush row that stands in for input row r+3 takes its place. TUSER is set on
pixel (0, 0) and TLAST on the last pixel of every row.

Latency and throughput
----------------------

Output pixel (r, x) needs input rows up to r+3 and, within its row, the window and the coefficient of the next
pair. The latency of 4,168 clocks (4,169 on the speed grade) counts the same way as the row start, from the edge
that takes an input pixel to the edge at which the receiver takes it.

.. list-table:: Latency budget at a 1,376-clock line
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Clocks
     - Note
   * - three rows of look-ahead
     - 4,128
     - 3 x 1,376
   * - horizontal look-ahead and pipeline
     - 40 (41 on the speed grade)
     - start of output row r after input row r+3
   * - total, limit
     - 4,168 (4,169), limit 5,504
     - four line times, the ISP's line-sync allowance

Throughput is one pixel per clock in and out. The testbench measures both figures on its sustained workload
(``FIGURE pixels_per_clock`` and ``FIGURE latency_clocks``).

Clocks, resets and crossings
----------------------------

``pix_clk`` (80 MHz, from the pixel PLL) clocks the whole datapath and every register the datapath reads.
``cfg_clk`` (25 MHz) is asynchronous to it and clocks only the register port's front end. In the ``shift`` mode
both run at 20 MHz with ``scan_en`` and ``test_mode`` at 1.

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer of their own
domain (``kr_reset_sync``). In ``test_mode`` the synchronizers pass the reset pin straight through, so the
scan patterns control every reset.

The register port crosses with a four-phase handshake. The front end takes a request, loads the address, the
write flag and the write data into holding registers and raises a request level, which reaches the pix side
through ``kr_sync``. The pix side performs the access once, loads the read data into a holding register and
raises an acknowledge level, which returns through ``kr_sync``. The front end drops its request as soon as the
acknowledge arrives and holds ``csr_ack`` until the host lowers ``csr_req``. The holding registers have no reset and
are loaded only when a transfer is accepted, so a transfer caught in a synchronizer by a reset of the other
domain finishes with its own data. Every crossing path is bounded to 12.5 ns with ``set_max_delay
-ignore_clock_latency`` and has no hold check.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``pix_rst_n`` clears the pipeline, the stream state and every register to its reset value. The SRAM contents are
not cleared, because the first three rows of a frame are written before any is read and the column sums of the
first cell rows are written without a read. The stream restarts at the next TUSER. While the pix side is in reset
the front end holds a request without an acknowledge; the pix side performs it after reset. A transfer whose
acknowledge had not yet reached the front end when the pix reset came is therefore performed a second time, on
the reset values.

``cfg_rst_n`` clears the front end: ``csr_ack`` falls and the request level drops. A transfer already seen by the pix
side completes there with its own held data. After the reset the front end waits for the synchronized
acknowledge to fall before it takes a new request.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must stay low for at least 200 ns, alone or together with the other. The worst case is a pix reset
that arrives just after the pix side raised its acknowledge. The front end may have seen it, and then drops its
request level. The pix side must find that level low when it leaves reset, or it repeats the transfer under a
host that has already moved on. The request falls at most 3 ``cfg_clk`` cycles after the acknowledge rose (two
synchronizer stages and the front end's register, 120 ns), and crosses in at most 12.5 ns. The pix side's
synchronizer restarts from zero at release and needs the level to stay low from then on. Adding the two-cycle
reset synchronizer of each domain gives 120 + 12.5 + 2 x 12.5 = 157.5 ns, which we round up to 200 ns (16
``pix_clk`` and 5 ``cfg_clk`` cycles). For ``cfg_rst_n`` the case is the pix side's acknowledge, which must have
fallen before the front end's synchronizer restarts: the request drops at reset, the pix side sees it within 3
``pix_clk`` cycles and the acknowledge crosses back in 12.5 ns, which is 50 ns, well inside 200 ns.

Scan and clock gating
---------------------

Every flop is a scan flop, in eight chains. Seven chains hold the ``pix_clk`` flops, balanced to within one flop,
and the eighth holds the ``cfg_clk`` flops, so no chain crosses a clock domain and no lockup latch is needed.
The chains are stitched by location after the first global placement, and none ends on a synchronizer's first
stage. Clock gates are ``sdlclkp`` cells behind ``kr_clock_gate``, with their test enable on ``scan_en``. They gate
each matrix bank of the staging set and of the active set, which load only on a register write or a commit.

Floorplan
---------

Utilization counts the standard cells of the synthesized netlist plus the macros over the core, as the
floorplan tools and the sign-off placement figure do. Each SRAM is 683.1 x 416.54 um, so the ten take
2.845 mm². The core's height is a whole number of rows chosen together with its origin, so that the top edges of
the north and south SRAMs lie 0.8 um above a multiple of 6.9 um, where their pins route cleanly; that moves the
height by a few rows from the exact 1.6:1 and the utilization from 46.0% to 46.3%. The figures are those of the
frozen RTL.

The requirements estimate about 38,000 cells and set no ceiling. The sign-off's size check holds the synthesized
netlist to 1.5 times a planned count of 76,000 (114,000 cells), twice the estimate, because synthesis settings
alone move a count by about half. The frozen RTL synthesizes to 37,873 cells.

.. list-table:: Outline from 46% utilization at 1.6:1
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - standard-cell area, synthesized (37,873 cells at ten matrices)
     - 0.445 mm²
   * - macro area
     - 2.845 mm²
   * - core area at 46%
     - (cells + macros) / 0.46 = 7.154 mm²
   * - core, 1.6:1
     - 3,383.3 x 2,099.8 um (7.104 mm², 46.3%)
   * - die
     - 3,423.78 x 2,138.94 um (7.323 mm²), the core plus about 20 um on every side for pins and tie cells

The macros stand in three columns and the pipeline runs west to east through the strips between them. In a
column, a mirrored (MX) macro and an upright (R0) macro above it form a pair whose pin edges face one shared
channel of about 150 um, which opens into the strips on both sides. A column of two pairs is 4 x 416.54 + 2 x 150
+ 60 = 2,026 um tall, inside the core's 2,120 um.

.. list-table:: Regions from west to east
   :header-rows: 1
   :widths: 20 15 65

   * - Region
     - Width (um)
     - Contents
   * - west strip
     - about 250
     - input registers, stream control, line-buffer write packing, the ``pix_clk`` root at the southwest corner
   * - column A
     - 683
     - line-buffer SRAMs 0 and 1 as a pair, SRAM 2 alone with its own channel
   * - strip AB
     - about 350
     - read-data unpacking, the 7x7 window, tentative interpolation
   * - column B
     - 683
     - line-buffer SRAMs 3 and 4 as a pair, SRAM 5 alone with its own channel
   * - strip BC
     - about 350
     - guided-filter statistics, column-sum control, coefficients, residuals
   * - column C
     - 683
     - guided-filter SRAMs 0/1 and 2/3 as two pairs
   * - east strip
     - about 350
     - unmixing, matrix store, register port, resampling, output registers

The southwest corner stays free of macros for about 250 um each way, so the clock root and the first trunk
repeater sit at the pin. Macros are at least 60 um apart with halos of 20 um, and columns are flush with the
core's north and south edges. Each macro's west-edge control pins face a strip or a channel, and port 1's tie
cells sit in the channels. Read-data capture flops sit at each SRAM's pins, because a read has only half a cycle.

Pins: the sensor stream on the west edge near mid-height, the ISP stream on the east edge, the register port on
the north edge above the matrix store, ``pix_clk`` at the southwest corner, ``cfg_clk`` and the resets beside their
logic, the scan pins on the south edge.

Clock plan
----------

The clock enters at the southwest corner, while most flops and the macro columns lie east of it. The tree above
the leaves is built by script from the placed leaf drivers, with six inverting levels from the pin to every leaf
driver, all clkinv_16. A clkinv_16 keeps its edge within the 0.4 ns clock slew limit at the slow corner up to about
0.33 pF, which is about 1,500 um of the routed clock wire (0.155 fF/um with double width and spacing), so no level
may carry more.

.. list-table:: pix_clk tree, from the pin
   :header-rows: 1
   :widths: 22 38 20 20

   * - Level
     - Placement and grouping
     - Count
     - Delay, extracted (ns)
   * - root
     - at the clock pin
     - 1
     - 0.55 (port drive included)
   * - trunk repeater
     - on the way to the hubs, where it and the root see the same load
     - 1
     - 0.42
   * - bank
     - beside the hubs, a tenth of the way from the middle of the leaf drivers toward the pin
     - 2
     - 0.48 to 0.49
   * - hubs
     - at the bank, each driving a run of regions by angle with the loads evened out; a hub whose load passes
       0.30 pF moves toward its regions
     - 12
     - 0.36 to 0.42
   * - regions
     - at the middle of their taps, grouped to at most 0.33 pF
     - 23
     - 0.31 to 0.49
   * - taps
     - at the middle of their leaf drivers, grouped to at most 0.30 pF
     - 78
     - 0.29 to 0.39
   * - leaf drivers
     - a clock gate copy for every eleven registers within 100 um, or a clkbuf_16 leaf buffer for up to 26 free
       registers or SRAM clock pins within 250 um
     - 1,267
     - 0.31 to 0.56

Loads are estimated as 0.18 fF for each micron of the rectilinear spanning tree of a driver and its inputs plus
1.8 fF for the via stack at each input. On the global routes, before the repairs, a driver whose sinks all arrive
more than 0.08 ns before the latest sink takes the next weaker cell of its kind (clkinv_8, clkinv_4 and so on,
sdlclkp_2, clkbuf_8 or clkbuf_4), as long as its output slew stays within 0.34 ns (0.23 ns for a leaf driver) and
its sinks stay 0.10 ns clear of the latest. Leaf buffers of SRAM clock pins keep their cell. The configuration
clock's 47 registers take their tree from the tree builder.

Every clock net above the leaf drivers is routed on met4 and met5 with a rule of double width and double spacing.
Where the doubled spacing does not fit, the router narrows short stretches to the default width, so three passes
after detailed routing draw those stretches at the rule's width again and let the router mend what that breaks.
A net that still runs below met4 beyond pin access after the passes is routed again from new global routes
without the router's own antenna cure, which would lead it back onto met3; antenna violations are mended by a
diode placed by each gate pin that breaks a ratio, before a second route.

The limits are 3.5 ns of insertion delay from the clock pin to every flop and SRAM clock pin, and 0.6 ns of
skew, with the register clock pins within 150 ps at the typical corner. The runs that led to this tree, and the
figures of the final layout, are in the run records.

Power plan
----------

The grid has met1 rails, met4 vertical and met5 horizontal straps. The SRAMs block met1 to met4, so met5 straps
cross them and drop onto their met4 rings. The block's supply pins are the met5 straps at the west and east edges,
which are the sign-off feed points. Static drop must stay within 2% of the supply per rail (36 mV at the typical
corner), counting 8 mW for each SRAM, an estimate since the macros have no characterized power.
