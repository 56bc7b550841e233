=============
Table of runs
=============

Each row is one run of the flow, with the stage it reached and its figures
at that stage. Setup figures are at SS with 5% OCV and 32 ps of uncertainty;
before the clock tree, clocks are ideal. A dash marks a figure the stage does
not give.

=====  ===========  ==========  ==========  =========  ========  ======  ========  =====  ==========  ===============================
run    commit       level       stage       WNS (ps)   TNS (ps)  hold    overflow  DRC    area (um2)  note
=====  ===========  ==========  ==========  =========  ========  ======  ========  =====  ==========  ===============================
01     0add57f      mme_slice   synthesis   --         --        --      --        --     4,448.2     8 rows; sets PE_ROWS to 6
01     0add57f      mme_slice   synthesis   --         --        --      --        --     3,666.6     6 rows, same RTL
02     (tree)       mme_slice   placement   -1,029.8   --        --      --        --     --          scan_en tree, stopped
02     (tree)       mme_slice   placement   -863.8     --        --      --        --     --          scan_en tree, stopped
02     6daed08      mme_slice   placement   +45.9      0         --      0.193     --     4,192.7     6 rows, chains stitched
02     743f739      mme_slice   placement   +40.9      0         --      --        --     4,193.0     outline for 58%: 57.8%
03     076d8da      mme_slice   placement   +21.3      0         --      0.193     --     4,199.4     ties repaired; views written
03     (tree)       padang_mme  placement   -2,460.9   --        --      --        --     --          scan_en at slice pins, stopped
03     076d8da      padang_mme  placement   +46.4      0         --      0         --     5,673.5     global route: no overflow
06     b654bec      padang_mme  placement   +46.4      0         --      --        --     5,680.0     scan chains stitched
06     b654bec      mme_slice   clock tree  +10.1      0         +10.0   --        --     4,465.5     832 hold buffers; 61.5%
07     4c0b06a      mme_slice   placement   +25.0      0         --      --        --     4,199.7     rows off edges; supplies clean
07     4c0b06a      padang_mme  placement   +43.8      0         --      --        --     5,676.9     floorplan check passes
08     4c0b06a      mme_slice   clock tree  +8.6       0         +9.1    --        --     4,476.6     977 hold buffers; 61.7%
08     4c0b06a      mme_slice   groute      +12.0      0         +10.0   0         0      4,479.3     routed clean; fill stopped
09     fa0a4cd      mme_slice   route       +17.9      0         +2.1    0         0      4,479.3     from the route's SPEF; 61.7%
09     4c733db      mme_slice   sign-off    +26.9      0         +1.9    --        30     4,478.2     FAIL: 23 pass; IR 0.246%
10     4c733db      padang_mme  placement   -160.7     -1,339    --      --        --     5,677.3     routed views; scan_out only
10     4c733db      padang_mme  clock tree  -274.8     --        -137.7  --        --     --          11,855 hold buffers; stopped
11     30c9c8e      mme_slice   route       +29.8      0         +2.4    0         0      4,488.2     rebuilt; port buffers; 61.9%
11     30c9c8e      mme_slice   sign-off    +38.8      0         +2.1    --        0      4,488.2     PASS: 26 checks
11     6d56a1b      padang_mme  placement   +62.3      0         --      --        --     5,729.1     scan_out gated; 588+183 port bufs
11     6d56a1b      padang_mme  clock tree  +3.2       0         +8.7    --        --     6,276.2     gates hung at the mean; 3,923 hold
11     6d56a1b      padang_mme  route       -9.8       -25.8     +9.8    0         5      6,324.0     15% kept back; 64 passes
11     6d56a1b      padang_mme  sign-off    -19.1      -19.1     +4.3    --        11     6,324.0     FAIL: 18 pass, 10 fail
12     30c9c8e      mme_slice   sign-off    +38.8      0         +2.1    --        0      4,488.2     PASS: 27 checks, same layout
12     4641042      padang_mme  placement   +71.4      0         --      --        --     5,714.0     channel bands; 39.96 um spine
12     4a90dc8      padang_mme  clock tree  -0.1       -0.1      +7.0    --        --     6,197.9     slice gates' own tree; 3,195 hold
12     4a90dc8      padang_mme  route       +23.5      0         +2.6    0         0      6,225.7     17 passes
12     462bbdc      padang_mme  ECO         +24.1      0         +2.0    --        0      6,225.7     14,000 SLVT to LVT; 4 for slew
12     462bbdc      padang_mme  sign-off    +23.5      0         +3.1    --        0      6,225.7     FAIL: 22 pass; clock slew open
14     200f265      mme_slice   sign-off    +38.8      0         +2.1    --        0      4,488.2     PASS: 27 checks; clean checkout
14     200f265      padang_mme  placement   +71.4      0         --      --        --     5,714.0     clean checkout; as run 12
14     200f265      padang_mme  clock tree  +1.9       0         +8.8    --        --     6,187.4     leaves bounded; 3,048 hold
14     200f265      padang_mme  route       +34.1      0         +3.3    0         0      6,221.2     27 passes; 440 hold
14     200f265      padang_mme  ECO         +12.2      0         -1.1    --        0      6,221.2     2 pins left over slew limit
14     200f265      padang_mme  sign-off    +12.0      0         +1.2    --        0      6,221.2     FAIL: 27 pass; slew 2, clock 1
16     935e827      mme_slice   sign-off    +38.8      0         +2.1    --        0      4,488.2     PASS: 28 checks; clean checkout
16     935e827      padang_mme  clock tree  +1.0       0         +9.2    --        --     6,203.5     outlier leaves; 3,260 hold
16     935e827      padang_mme  route       +32.8      0         +4.4    0         0      6,238.5     17 passes; 444 hold
16     935e827      padang_mme  sign-off    +9.9       0         +3.9    --        59065  6,238.5     FAIL: 27 pass; patches lost
16     9cac833      padang_mme  ECO         +18.4      0         +1.8    --        0      6,238.5     26 launch clock swaps
16     9cac833      mme_slice   sign-off    +38.8      0         +2.1    --        0      4,488.2     PASS: 28 checks
16     9cac833      padang_mme  sign-off    +9.9       0         +3.9    --        0      6,238.5     PASS: 30 checks
18     c720498      mme_slice   sign-off    +39.4      0         +2.2    --        0      4,488.2     PASS: 28 checks; clean checkout
18     c720498      padang_mme  placement   +64.3      0         --      --        --     5,716.2     clean checkout
18     c720498      padang_mme  clock tree  --         --        --      --        --     --          stopped: gates in 5 columns
18     4d7a7df      padang_mme  clock tree  +2.7       0         +7.3    --        --     6,223.3     3,500 hold; 43.1 ps clk slew
18     4d7a7df      padang_mme  groute      --         --        --      fail      --     --          GRT-0232 after repair
18     adcf911      padang_mme  clock tree  +2.7       0         +3.6    --        --     6,189.0     3,030 hold; 43.1 ps clk slew
18     adcf911      padang_mme  groute      +29.9      0         +8.6    0         --     6,224.9     420 hold buffers
18     adcf911      padang_mme  route       --         --        --      --        215    --          stopped after 15 passes
19     ed870d1      mme_slice   sign-off    +39.4      0         +2.2    --        0      4,488.2     PASS: 28 checks; clean checkout
19     ed870d1      padang_mme  placement   +64.3      0         --      --        --     5,716.2     clean checkout
19     ed870d1      padang_mme  clock tree  +2.8       0         +8.0    --        --     6,141.9     delay cells; 1,703 hold
19     ed870d1      padang_mme  route       +30.1      0         +9.6    0         0      6,166.0     7 passes; 189 hold
19     ed870d1      padang_mme  ECO         -9.7       -9.7      +1.1    --        0      6,166.0     fresh extraction
19     ed870d1      padang_mme  sign-off    -8.1       -8.1      --      --        --     6,166.0     FAIL: slack; stopped
19     8be5f87      padang_mme  ECO         +18.2      0         +1.1    --        0      6,166.0     setup round: 1 swap
19     8be5f87      padang_mme  sign-off    +19.8      0         +2.0    --        0      6,166.0     FAIL: record (wire length)
19     8be5f87      padang_mme  sign-off    +19.8      0         +2.0    --        0      6,166.0     PASS: 29 checks; --record
19     8be5f87      padang_mme  sign-off    +19.8      0         +2.0    --        0      6,166.0     PASS: 30 checks; record
20     3aaf3de      mme_slice   sign-off    +39.4      0         +2.2    --        0      4,488.2     PASS: 28 checks; clean checkout
20     3aaf3de      padang_mme  placement   +64.3      0         --      --        --     5,716.2     clean checkout; slice derate
20     3aaf3de      padang_mme  clock tree  +2.8       0         +8.0    --        --     6,141.9     1,703 hold cells
20     3aaf3de      padang_mme  route       +30.1      0         +9.6    0         0      6,173.1     11 passes; 258 hold
20     3aaf3de      padang_mme  ECO         +18.9      0         +0.8    --        0      6,173.1     setup round: 1 swap
20     3aaf3de      padang_mme  sign-off    +21.6      0         +3.0    --        0      6,173.1     PASS: 30 checks; one make
22     fcae887      mme_slice   sign-off    +39.4      0         +2.2    --        0      4,488.2     PASS: 28 checks; clean clone
22     fcae887      padang_mme  sign-off    +21.6      0         +3.0    --        0      6,173.1     PASS: 30 checks; clean clone
23     6fa89d3      mme_slice   sign-off    +38.8      0         +2.1    --        0      4,488.2     PASS: 28 checks; clean clone
23     6fa89d3      padang_mme  placement   +71.4      0         --      --        --     5,714.0     clean clone; other machine
23     6fa89d3      padang_mme  clock tree  +2.9       0         +9.3    --        --     6,167.9     1,975 hold cells
23     6fa89d3      padang_mme  route       +4.9       0         +8.8    0         0      6,210.8     12 passes; 163 hold
23     6fa89d3      padang_mme  ECO         +4.3       0         +5.0    --        0      6,210.8     1.0's round: 2 setup swaps
23     446c9a3      padang_mme  1.1 ECO     +6.3       0         +5.0    --        --     6,210.8     before the edits; stopped in route
23     805124f      padang_mme  sign-off    +14.3      0         +4.9    --        0      6,210.8     PASS: 30 checks; release 1.0
23     805124f      padang_mme  1.1 ECO     +6.7       0         +5.0    --        0      6,215.6     routed: 10 passes
23     805124f      1.1 ECO     sign-off    -0.5       -0.5      +5.0    --        0      6,215.6     FAIL: slack (weight_ready)
23     b38b73d      1.1 ECO     closure     +7.5       0         +5.0    --        0      6,215.6     1 swap, sign-off's extraction
23     b38b73d      1.1 ECO     sign-off    +7.5       0         +5.0    --        0      6,215.6     PASS: 30 checks; shell failed
23     4167633      1.1 ECO     closure     +14.6      0         +5.0    --        0      6,215.6     5 cells; outputs for the shell
23     4167633      1.1 ECO     sign-off    +14.2      0         +5.0    --        0      6,215.6     PASS: 30 checks; --record
24     b8b9660      mme_slice   power, IR   --         --        --      --        --     4,488.2     full load 10.56 mW; VSS 0.290%
25     f31d520      mme_slice   ECO         +29.8      0         +2.4    --        0      4,488.2     slice unchanged; clean clone
25     3c35a57      padang_mme  route       --         --        --      --        --     --          PE_ROWS override; stopped
25     32394a3      padang_mme  placement   +6.1       0         --      --        --     5,706.9     pwr_sleep_ack after repair
25     32394a3      padang_mme  clock tree  +2.3       0         +9.0    --        --     6,168.7     1,997 hold cells
25     32394a3      padang_mme  route       +16.2      0         +5.8    0         0      6,195.7     8 passes
25     32394a3      padang_mme  closure     +13.9      0         +3.8    --        0      6,195.7     sign-off's extraction; no swap
25     1dbb1e8      mme_slice   sign-off    +38.8      0         +2.1    --        0      4,488.2     PASS: 27 checks; --record
25     1dbb1e8      padang_mme  sign-off    +7.2       0         +3.8    --        0      6,195.7     FAIL: clocks (latch slew), levels
25     99abed8      padang_mme  closure     +7.8       0         --      --        0      --          trial: latch buffers one level up
26     5eaaf42      padang_mme  clock tree  +3.5       0         +9.0    --        --     6,193.2     2,228 hold cells; latches balanced
26     5eaaf42      padang_mme  route       +0.5       0         +5.8    0         0      6,229.5     17 passes
26     5eaaf42      padang_mme  closure     +27.6      0         +4.0    --        0      6,229.5     sign-off's extraction; 3 swaps
26     0b3c718      mme_slice   sign-off    +38.8      0         +2.1    --        0      4,488.2     PASS: 27 checks; --record
26     5eaaf42      padang_mme  sign-off    --         --        --      --        --     6,229.5     stopped: clocks failed on a stale pending row
26     22a5014      padang_mme  sign-off    +24.8      0         +4.8    --        0      6,229.5     PASS: 29 checks; --record
28     0f685d4      padang_mme  route       +0.5       0         +5.8    0         0      6,229.5     clean checkout; 17 passes
28     0f685d4      padang_mme  closure     +27.6      0         +4.0    --        0      6,229.5     run 26's figures
28     0f685d4      mme_slice   sign-off    +38.8      0         +2.1    --        0      4,488.2     PASS: 27 checks; --record
28     0f685d4      padang_mme  sign-off    +24.8      0         +4.8    --        0      6,229.5     PASS: 29 checks; --record
=====  ===========  ==========  ==========  =========  ========  ======  ========  =====  ==========  ===============================

The stage groute is the global route with its repair, and its DRC column
counts the detailed router's violations after its last pass; in a sign-off row it counts the routing and drc markers (18 and 12). The top's
overflow column is its global route's (run 03); the slice's placement rows
give the global placer's final overflow figure. Runs 04 (testbench, mutants and
early sign-off), 05 (idle power), 13 (hold buffers), 15, 17, 21 and 27 (hand-off views)
have no stage figures and are recorded in their own files. Run 23 is
release 1.1's build (``make signoff-1.1``): its first rows are release
1.0's stages, which it rebuilt on its way to the ECO, and the rows marked
1.1 ECO are the ECO's top (configuration ``padang_mme_1_1``); its 1.1 ECO
rows give the flow's slack after the edits and the closure step's figure at
SS, and the sign-off rows sign-off's own. Run 24 judged the slice's power and drop at full load
(its own record). Run 25 is release 1.2's build: its closure rows give the closure step's setup
at SS and hold at FF on sign-off's extraction, and its last row is a trial of the lockup latches'
clocking from its placement. Run 26 lays the top out again from run 25's placement with the
lockup latches' buffers balanced by arrival, and signs both levels off. Run 27 builds release 1.2's hand-off again on run 26's layout, with an early view beside each late one, and its read-back passes. Run 28 builds release 1.2 from a clean checkout of 0f685d4, and every figure equals run 26's. A commit of (tree) marks a run on a working tree that was
changed before the next commit; its record says what changed.
