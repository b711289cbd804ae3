=====================================================================
Inter-Carrier Interference Canceller: Runs
=====================================================================

1. Run table
============

Every run that decided something is listed in the following table, oldest
first. Slack is at the slow corner (SS, 0.63 V, 100 C) in mode ``func``
with the flow's constraints unless a note says otherwise. Overflow is the
global router's total, and DRC the detailed router's violation count. A
dash means the stage did not produce the figure.

===  =========  ======================  =======  =======  =======  =======  ========  ====  ==========  ===============================
Run  Level      Stage reached           WNS ps   TNS ps   Hold ps  Cells    Overflow  DRC   Area um2    Commit, record
===  =========  ======================  =======  =======  =======  =======  ========  ====  ==========  ===============================
1    carrier    synthesis, TAPS 7       --       --       --       124,526  --        --    16,774      d39343f, synthesis.rst
2    carrier    synthesis, TAPS 3       +1 est.  --       --       64,058   --        --    9,547       40b8783, synthesis.rst
3    top        synthesis               +6 est.  --       --       20,362   --        --    7,314       40b8783, synthesis.rst
4    top        placement               -324     -11,507  --       --       128,656   --    --          06f5817, top_release.rst
5    carrier    placement               +10.0    0        --       62,733   --        --    51.7% util  456d545
6    carrier    clock tree              +14.1    0        +9.3     --       --        --    54.6% util  456d545
7    carrier    detailed route, GDS     +6.8     0        +7.2     --       0         0     55.2% util  9d3cda7
8    top        placement, new RTL      +52.0    0        --       --       51        --    5,011       aff0e04, top_congestion.rst
9    carrier    whole sign-off, PASS    +9.6     0        +6.8     62,729   0         0     55.2% util  61a118f, signoff_carrier.rst
10   top        clock tree              +4.7     0        +12.2    --       --        --    4,456 mov.  9ff7f96, top_route.rst
11   top        global route            -55.9    -347     -138.4   --       228       --    4,573 mov.  9ff7f96, top_route.rst
12   top        detailed route          --       --       --       --       --        --    --          9ff7f96, top_route.rst
13   carrier64  detailed route          +9.5     0        -0.8     75,512   --        0     63.4% util  bcf16ee, qam64_trial.rst
14   top        clock tree              -1.2     -1.7     +10.1    --       --        --    4,450 mov.  20ae69e, top_detail_route.rst
15   top        global route            -22.8    -112     +7.1     --       144       --    4,603 mov.  328c587, top_detail_route.rst
16   top        detailed route, GDS     -40.1    -488     +3.9     --       --        12k   4,603 mov.  328c587, top_detail_route.rst
17   top        layout sign-off, func   -28.0    -151     +4.2     --       --        16k   5,600       328c587, top_detail_route.rst
18   carrier    detailed route, M5      -19.3    -179     +2.5     --       --        0     --          f00c5b2, top_upright_macros.rst
19   carrier    detailed route, GDS     +12.0    0        +7.3     62,698   0         0     56.2% util  f00c5b2
20   carrier64  detailed route          +13.1    0        +4.2     75,512   --        0     64.6% util  f00c5b2, qam64_trial.rst
21   carrier    whole sign-off, PASS    +16.0    0        +7.3     62,729   0         0     56.2% util  f00c5b2, signoff_carrier.rst
22   top        trial a, global route   -231.5   --       --       --       31,643    --    --          f00c5b2, top_upright_macros.rst
23   top        trial b, global route   -391.6   -23,102  -48.9    --       82,299    --    --          f00c5b2, top_upright_macros.rst
24   top        trial c, global route   -398.5   -54,828  -15.5    --       12,961    --    --          f00c5b2, top_upright_macros.rst
25   top        trial d, global route   -451.7   -91,632  -4.8     --       18,024    --    --          f00c5b2, top_upright_macros.rst
26   top        trial e, global route   -256.2   -7,436   -1.6     --       4         --    --          f00c5b2, top_upright_macros.rst
27   top        trial g, global route   -67.3    -3,996   -4.7     --       31        --    --          f00c5b2, top_upright_macros.rst
28   top        detailed route          --       --       --       --       --        1.5k  --          ebde390, top_upright_macros.rst
29   top        routed repair, GDS      +0.85    0        +10.5    --       1,615     0     --          019d705, top_upright_macros.rst
30   top        whole sign-off, FAIL    -232.7   --       --       --       --        0     --          4049143, top_signoff.rst
31   top        routed repair, GDS      +1.40    0        +10.1    --       1,265     0     --          1804cb7, top_upright_macros.rst
32   top        whole sign-off, FAIL    -0.055   -0.055   +8.3     20,423   --        0     --          1804cb7, top_signoff.rst
33   top        sign-off, stopped       -2.6     -2.6     --       20,423   --        0     --          2a2d46d, top_signoff.rst
34   top        routed repair, GDS      +23.6    0        +10.2    --       114       0     --          4928bab, top_signoff.rst
35   top        whole sign-off, OPEN    +9.6     0        +8.3     20,423   --        0     734 mW      4928bab, top_signoff.rst
36   top        grid g, global route    -268     --       --       --       4,492     --    --          4928bab, top_signoff.rst
37   top        grid h, global route    --       --       --       --       3,238     --    --          4928bab, top_signoff.rst
38   top        grid i, global route    --       --       --       --       1,031     --    --          4928bab, top_signoff.rst
39   top        grid j, global route    --       --       --       --       3,009     --    --          4928bab, top_signoff.rst
40   top        grid k, global route    --       --       --       --       1,830     --    --          4928bab, top_signoff.rst
41   top        grid m, global route    --       --       --       --       2,299     --    --          4928bab, top_signoff.rst
42   top        grid p, detailed route  --       --       --       --       2,335     208   --          4928bab, top_signoff.rst
43   top        grid q, routed repair   -63.5    --       -10.5    --       1,610     17    --          4928bab, top_signoff.rst
44   top        grid 0, routed repair   +23.6    0        +10.2    --       114       0     --          1e486b3, top_signoff.rst
45   top        grid A, routed repair   +15.4    0        -5.7     --       800       0     --          1e486b3, top_signoff.rst
46   top        grid B, global route    -206.0   -5,119   -3.9     --       694       --    --          1e486b3, top_signoff.rst
47   top        grid C, global route    -134.0   -4,968   -6.0     --       245       --    --          1e486b3, top_signoff.rst
48   top        grid D, global route    -87.2    -15,555  +1.1     --       882       --    --          1e486b3, top_signoff.rst
49   top        grid G, global route    -229.0   -2,997   -36.2    --       1,359     --    --          1e486b3, top_signoff.rst
50   top        grid A2, routed repair  +5.2     0        +10.3    --       1,050     0     --          56c8ca9, top_signoff.rst
51   top        power and drop, A2      --       --       --       --       --        --    --          56c8ca9, top_signoff.rst
52   carrier    whole sign-off, PASS    +16.0    0        +7.3     62,729   0         0     56.2% util  56c8ca9, signoff_carrier.rst
53   top        whole sign-off, PASS    +2.9     0        +6.0     20,423   --        0     735 mW      56c8ca9, top_signoff.rst
54   carrier64  power and drop, 64QAM   +13.1    0        +4.2     75,512   --        0     139.2 mW    dbeafd6, qam64_drop.rst
55   top        power and drop, base    --       --       --       --       --        --    734.9 mW    dbeafd6, qam64_drop.rst
56   top        power and drop, 64QAM   --       --       --       --       --        --    777.0 mW    dbeafd6, qam64_drop.rst
57   carrier64  detailed route, frozen  +14.0    0        +3.3     74,238   --        0     63.3% util  139477f, outline.rst
58   carrier64  trial 2061 x 662        +17.1    0        +6.3     74,238   --        0     65.3% util  139477f, outline.rst
59   carrier64  trial 2047 x 656        +10.6    0        +6.1     74,238   --        0     67.4% util  139477f, outline.rst
60   carrier64  trial 2050 x 659        +9.8     0        +3.1     74,238   --        0     65.9% util  139477f, outline.rst
61   top        detailed route, 2050    --       --       --       --       2,004     800   --          3322f30, outline.rst
62   carrier64  trial 2048 x 659        +7.9     0        +3.2     74,238   --        0     66.4% util  16f18fe, outline.rst
63   carrier    whole sign-off, PASS    +13.4    0        +6.8     62,729   0         0     58.7% util  16f18fe, outline.rst
64   top        detailed route, 2048 a  --       --       --       --       4,121     613   --          16f18fe, outline.rst
65   top        detailed route, 2048 b  --       --       --       --       1,032     50    --          16f18fe, outline.rst
66   carrier    detailed route, strips  +10.4    0        +6.2     62,729   0         0     58.6% util  side branch, outline.rst
67   carrier    whole sign-off, PASS    +15.2    0        +5.6     62,729   0         0     58.6% util  side branch, outline.rst
68   top        routed repair, 2048 c   --       --       --       --       688       18    --          side branch, outline.rst
69   top        global route, 2048 d    --       --       --       --       23,862    256k  --          side branch, outline.rst
70   carrier64  ECO, detailed route     +14.0    0        +3.3     74,234   --        0     63.3% util  cddc9a3, qam64_eco.rst
71   carrier    whole sign-off, PASS    +16.0    0        +7.3     62,729   0         0     56.2% util  cddc9a3, signoff_carrier.rst
72   carrier64  whole sign-off, PASS    +17.6    0        +2.1     74,234   0         0     63.3% util  cddc9a3, qam64_eco.rst
73   top        whole sign-off, PASS    +2.9     0        +6.0     20,423   --        0     734.9 mW    cddc9a3, top_signoff.rst
74   top64      ECO, routed repair      -17.9    -54.3    +3.0     --       1,945     21    --          cddc9a3, qam64_eco.rst
75   top64      detailed route, calls   --       --       --       --       1,945     24    --          cddc9a3, qam64_eco.rst
76   top64      global route, mouths    -81.0    -4,074   -9.9     --       3,122     --    --          cddc9a3, qam64_eco.rst
77   top64      detailed route, rip-up  --       --       --       --       --        50    --          cddc9a3, qam64_eco.rst
78   top64      routed repair, stopped  -141.2   -1,012   +10.3    --       1,952     36    --          cddc9a3, qam64_eco.rst
79   top64      routed repair, seeded   +15.9    0        +10.0    --       83        0     --          cddc9a3, qam64_eco.rst
80   top64      routed repair, GDS      +15.9    0        +10.0    --       83        0     --          e004444, qam64_eco.rst
81   top64      whole sign-off, FAIL    +3.7     0        +6.6     20,445   --        0     765.2 mW    e004444, qam64_eco.rst
82   top64      whole sign-off, PASS    +9.1     0        +12.7    20,445   --        0     765.3 mW    c316107, qam64_eco.rst
83   carrier    release sign-off, PASS  +16.0    0        +7.3     62,729   0         0     56.2% util  49047e2, qam64_eco.rst
84   carrier64  release sign-off, PASS  +17.6    0        +2.1     74,234   0         0     63.3% util  49047e2, qam64_eco.rst
85   top        release sign-off, PASS  +2.9     0        +6.0     20,423   --        0     734.9 mW    49047e2, qam64_eco.rst
86   top64      release sign-off, PASS  +9.1     0        +12.7    20,445   --        0     765.3 mW    49047e2, qam64_eco.rst
87   top        global route, 2048 a    -106.2   -3,646   -7.4     --       4,121     --    --          c3b9e43, outline_1_1.rst
88   carrier64  trials, five outlines   +16.1    0        +6.8     74,234   --        0     65.9% util  c3b9e43, outline_1_1.rst
89   top        routed repair, A 2096   -71.3    -14,965  +10.2    --       356       0     --          c3b9e43, outline_1_1.rst
90   top        routed repair, B 2072   +15.9    0        +10.2    --       756       0     --          c3b9e43, outline_1_1.rst
91   carrier    whole sign-off, PASS    +17.4    0        +6.6     62,729   0         0     58.1% util  c3b9e43, outline_1_1.rst
92   carrier64  ECO, detailed route     +16.1    0        +6.8     74,234   --        0     65.9% util  c3b9e43, outline_1_1.rst
93   top        detailed route, mid     -122.9   -2,191   -0.2     --       1,728     51    --          01c08b9, port_skew.rst
94   top        global route, -40 ps    -65.0    -1,163   -9.1     --       1,191     --    --          01c08b9, port_skew.rst
95   top        detailed route, -55 ps  -48.4    -1,351   -9.5     --       1,119     23    --          01c08b9, port_skew.rst
96   top        routed repair, B        +7.0     0        +10.2    --       756       0     --          af7842c, outline_1_1.rst
97   top64      ECO, routed repair      +10.6    0        +10.2    --       102       0     --          af7842c, outline_1_1.rst
98   carrier64  whole sign-off, PASS    +21.2    0        +6.4     74,234   0         0     65.9% util  af7842c, outline_1_1.rst
99   top        whole sign-off, PASS    +18.4    0        +9.2     20,423   --        0     731.5 mW    af7842c, outline_1_1.rst
100  top64      whole sign-off, FAIL    +13.0    0        +5.3     20,445   --        0     768.4 mW    af7842c, outline_1_1.rst
101  top        global route, unseeded  -46.2    -1,961   -16.7    --       2,479     --    --          46fa7fc, outline_1_1.rst
102  top        routed repair, seeded   +5.2     0        +10.1    --       78        0     --          46fa7fc, outline_1_1.rst
103  carrier    release sign-off, PASS  +14.2    0        +4.1     62,729   0         0     58.4% util  709c273, outline_1_1.rst
104  carrier64  release sign-off, PASS  +21.2    0        +6.4     74,234   0         0     65.9% util  709c273, outline_1_1.rst
105  top        release sign-off, FAIL  +6.8     0        +1.2     20,423   --        0     731.1 mW    709c273, outline_1_1.rst
106  top64      release sign-off, FAIL  +12.3    0        +5.4     20,445   --        0     766.4 mW    709c273, outline_1_1.rst
107  top        sign-off, recorded      +6.8     0        +1.2     20,423   --        0     731.1 mW    709c273, outline_1_1.rst
108  top64      sign-off, recorded      +12.3    0        +5.4     20,445   --        0     766.4 mW    709c273, outline_1_1.rst
109  top        release sign-off, PASS  +6.8     0        +1.2     20,423   --        0     731.1 mW    6d27e94, outline_1_1.rst
110  top64      release sign-off, PASS  +12.3    0        +5.4     20,445   --        0     766.4 mW    6d27e94, outline_1_1.rst
111  carrier64  layout, config 250 ps   +12.2    0        +7.5     73,798   0         0     67.0% util  0bf60c2, spares_1_2.rst
112  carrier64  whole sign-off, FAIL    --       --       --       74,234   0         0     66.5% util  89d0784, spares_1_2.rst
113  carrier64  layout, slew repair     +6.2     0        +6.3     74,234   0         0     66.6% util  6a0b0e2, spares_1_2.rst
114  tops       layout with spares      +15.6    0        +11.7    20,423   60, 91    0     --          6a0b0e2, spares_1_2.rst
115  carrier    sign-off, recorded      +13.6    0        +6.0     62,729   0         0     58.5% util  905d1c7, spares_1_2.rst
116  carrier64  sign-off, recorded      +15.1    0        +3.3     74,234   0         0     66.6% util  905d1c7, spares_1_2.rst
117  carrierC1  sign-off, recorded      +13.5    0        +3.3     75,833   --        0     5 nets      905d1c7, c1_eco.rst
118  top        sign-off, recorded      +22.4    0        +7.9     20,423   60        0     732.4 mW    905d1c7, spares_1_2.rst
119  top64      sign-off, recorded      +22.2    0        +13.7    20,445   91        0     770.4 mW    905d1c7, spares_1_2.rst
120  topC1      sign-off, recorded      +19.7    0        +13.7    20,447   --        0     60 nets     905d1c7, c1_eco.rst
127  carrier    keep-outs, layout       +9.12    0        +6.20    --       0         0     --          e61951e, spare_pins.rst
128  carrier64  keep-outs, layout       +8.92    0        +6.01    --       0         0     --          e61951e, spare_pins.rst
129  top        keep-outs, layout       +22.60   0        +12.05   --       67        0     --          e61951e, spare_pins.rst
130  top64      keep-outs, layout       -15.12   -227     +11.78   --       94        0     --          e61951e, spare_pins.rst
131  top        keep-outs, route only   +17.50   0        +11.62   --       --        0     --          e61951e, spare_pins.rst
132  top64      keep-outs, route only   +17.38   0        +13.88   --       --        0     --          e61951e, spare_pins.rst
133  carrier    outputs opened          +9.13    0        +6.22    --       0         0     --          1580b9e, spare_pins.rst
134  carrier64  outputs opened          +6.20    0        +6.31    --       0         0     --          1580b9e, spare_pins.rst
135  top        outputs opened          +15.60   0        +11.65   --       60        0     --          1580b9e, spare_pins.rst
136  top64      outputs opened          +17.47   0        +11.37   --       86        0     --          1580b9e, spare_pins.rst
137  topC1      metal-only, no avoid    +10.05   0        +11.14   --       --        0     60 nets     1580b9e, spare_pins.rst
138  carrier64  trial A, routed         +9.9     0        +6.9     --       0         0     67.0% util  d96273e, area_recovery_1_2.rst
139  carrier64  trial B, routed         +13.1    0        -5.0     --       0         0     66.2% util  d96273e, area_recovery_1_2.rst
140  carrier64  trial C, routed         +13.1    0        +10.0    --       0         0     66.7% util  d96273e, area_recovery_1_2.rst
141  carrier64  trial D, routed         +9.7     0        +6.5     --       0         0     65.8% util  d96273e, area_recovery_1_2.rst
142  carrier64  trial D5, routed        +11.7    0        +2.6     --       0         0     65.8% util  d96273e, area_recovery_1_2.rst
143  carrier    trial D, routed         +10.1    0        +6.2     --       0         0     58.0% util  d96273e, area_recovery_1_2.rst
144  carrier64  layout, area recovery   +10.7    0        +5.7     --       0         0     66.2% util  d96273e, area_recovery_1_2.rst
145  carrier    layout, area recovery   +8.3     0        +6.2     --       0         0     58.1% util  d96273e, area_recovery_1_2.rst
146  carrier64  layout, default         +6.2     0        +6.3     --       0         0     66.6% util  d96273e, area_recovery_1_2.rst
147  carrier    layout, default         +9.1     0        +6.2     --       0         0     58.5% util  d96273e, area_recovery_1_2.rst
148  top        hold recovery, repair   +20.95   0        +5.19    --       --        0     121 cells   53e9c0c, hold_repair_1_2.rst
149  top        hold recovery, placed   +11.27   0        +5.31    --       53        0     6,332 hold  53e9c0c, hold_repair_1_2.rst
150  top64      hold recovery, placed   +17.86   0        +5.50    --       108       0     5,089 hold  53e9c0c, hold_repair_1_2.rst
151  top        LAYOUT_RELEASE=1.3      +11.27   0        +5.31    --       53        0     6,332 hold  944de93, hold_repair_1_2.rst
152  topC1      kept branches           +19.77   0        +8.43    --       --        0     60 nets     16f3ae1, c1_eco.rst
153  carrier    1.3, sign-off, PASS     +13.8    0        +5.1     62,729   0         0     58.1% util  d7f3745, layouts_1_3.rst
154  carrier64  1.3, sign-off, PASS     +15.0    0        +5.5     74,234   0         0     66.2% util  d7f3745, layouts_1_3.rst
155  top        1.3, layout             +25.5    0        +4.1     20,423   76        0     5,103 hold  d05bb80, layouts_1_3.rst
156  top64      1.3, layout             +14.4    0        +5.3     20,445   108       0     6,216 hold  d05bb80, layouts_1_3.rst
157  carrierC1  1.3, sign-off, PASS     +12.3    0        +5.5     75,833   --        0     5 nets      d7f3745, layouts_1_3.rst
158  topC1      1.3, metal-only         +13.9    0        +2.6     20,447   --        0     60 nets     d05bb80, layouts_1_3.rst
159  carrier    1.3, sign-off, PASS     +13.8    0        +5.1     62,729   0         0     58.1% util  b0da21f, deskew_1_3.rst
160  carrier64  1.3, sign-off, PASS     +15.0    0        +5.5     74,234   0         0     66.2% util  b0da21f, deskew_1_3.rst
161  carrierC1  1.3, sign-off, PASS     +12.3    0        +5.5     75,829   --        0     5 nets      b0da21f, deskew_1_3.rst
162  top        deskew, new seed        -130.8   -3,805   -104.8   --       676       934   --          da226c6, deskew_1_3.rst
163  top        register seed, GR       -38.4    -1,362   +1.6     --       643       --    --          scratch, deskew_1_3.rst
164  top        logic seed, free, GR    -17.2    -26.9    -2.0     --       1,452     --    --          scratch, deskew_1_3.rst
165  top        logic seed, held, GR    -148.4   -8,450   -5.7     --       73        --    --          scratch, deskew_1_3.rst
166  top        held, mean start        +11.7    0        +5.4     --       59        0     6,080 hold  scratch, deskew_1_3.rst
167  top        held, mean start        -27.4    -188.1   +5.3     --       62        0     5,305 hold  scratch, deskew_1_3.rst
168  top        no placer, placed       -363.4   -30,216  --       --       177,692   --    --          scratch, deskew_1_3.rst
169  top        held, median start      +22.1    0        +5.6     --       33        0     4,725 hold  b12cf1c, deskew_1_3.rst
170  top64      layout                  +15.4    0        +3.9     --       92        0     4,413 hold  b12cf1c, deskew_1_3.rst
171  topC1      first gate mapping      -17.9    --       +3.3     --       --        0     60 nets     b12cf1c, deskew_1_3.rst
172  topC1      last-gate mapping       +15.3    0        +3.6     --       --        0     60 nets     53170c8, deskew_1_3.rst
173  top        sign-off, PASS          +22.0    0        +5.7     20,448   --        0     26.1 skew   b12cf1c, deskew_1_3.rst
174  top64      sign-off, stopped       --       --       --       --       --        --    --          b12cf1c, deskew_1_3.rst
175  topC1      sign-off, FAIL routing  --       --       --       --       --        1     --          53170c8, deskew_1_3.rst
176  top        layout                  +13.2    0        +5.2     --       48        0     4,251 hold  78fa8c4, deskew_1_3.rst
177  top64      layout                  +30.1    0        +3.9     --       99        0     4,641 hold  78fa8c4, deskew_1_3.rst
178  topC1      layout                  +24.1    0        +3.1     --       --        0     60 nets     e06ba7b, deskew_1_3.rst
179  top        sign-off, FAIL skew     --       --       --       --       --        0     40.0 skew   78fa8c4, deskew_1_3.rst
180  top64      sign-off, FAIL slew     --       --       --       --       --        0     0.326 ns    78fa8c4, deskew_1_3.rst
181  top        layout                  +13.5    0        +5.3     --       48        0     4,255 hold  7f12a0f, deskew_1_3.rst
182  top64      layout                  +23.1    0        +4.7     --       99        0     4,719 hold  7f12a0f, deskew_1_3.rst
183  topC1      layout                  +26.9    0        +3.7     --       --        0     60 nets     7f12a0f, deskew_1_3.rst
184  carrier    sign-off, PASS          +13.8    0        +5.1     62,729   0         0     58.1% util  78fa8c4, deskew_1_3.rst
185  top        sign-off, FAIL skew     --       --       --       --       --        0     40.0 skew   7f12a0f, deskew_1_3.rst
186  top64      sign-off, stopped       --       --       --       --       --        --    --          7f12a0f, deskew_1_3.rst
187  topC1      sign-off, stopped       --       --       --       --       --        --    --          7f12a0f, deskew_1_3.rst
188  top        layout                  +13.6    0        +5.2     --       48        0     4,244 hold  b1c1482, deskew_1_3.rst
189  top64      layout                  +26.2    0        +5.2     --       99        0     4,718 hold  b1c1482, deskew_1_3.rst
190  topC1      layout                  +26.5    0        +5.2     --       --        0     60 nets     b1c1482, deskew_1_3.rst
191  carrier64  sign-off, PASS          +15.0    0        +5.5     74,234   0         0     66.2% util  7f12a0f, deskew_1_3.rst
192  carrierC1  sign-off, stopped       --       --       --       --       --        --    --          b1c1482, deskew_1_3.rst
193  carrierC1  sign-off, PASS          +12.3    0        +5.5     75,829   --        0     5 nets      b1c1482, deskew_1_3.rst
194  top        sign-off, PASS          +13.8    0        +6.0     20,450   --        0     35.2 skew   b1c1482, deskew_1_3.rst
195  top64      sign-off, PASS          +28.4    0        +5.2     20,635   --        0     19.8 skew   b1c1482, deskew_1_3.rst
196  topC1      sign-off, FAIL routing  +26.7    0        +5.2     20,490   --        1     60 nets     b1c1482, deskew_1_3.rst
197  topC1      layout, faults mended   +26.5    0        +5.2     --       --        0     60 nets     9d42a0e, deskew_1_3.rst
198  topC1      layout, no mend round   --       --       --       --       --        1     stopped     9d42a0e, deskew_1_3.rst
199  topC1      sign-off, PASS          +26.7    0        +5.2     20,490   --        0     19.9 skew   9d42a0e, deskew_1_3.rst
200  carrier    release sign-off, PASS  +13.8    0        +5.1     62,729   0         0     58.1% util  6a5d97b, release_1_3.rst
201  carrier64  release sign-off, PASS  +15.0    0        +5.5     74,234   0         0     66.2% util  6a5d97b, release_1_3.rst
202  carrierC1  release sign-off, PASS  +12.3    0        +5.5     75,829   0         0     66.2% util  6a5d97b, release_1_3.rst
203  top        release sign-off, PASS  +13.8    0        +6.0     20,450   --        0     730.9 mW    6a5d97b, release_1_3.rst
204  top64      release sign-off, PASS  +28.4    0        +5.2     20,635   --        0     767.6 mW    6a5d97b, release_1_3.rst
205  topC1      release sign-off, PASS  +26.7    0        +5.2     20,490   --        0     767.6 mW    6a5d97b, release_1_3.rst
===  =========  ======================  =======  =======  =======  =======  ========  ====  ==========  ===============================

"carrier64" is the partition of the 64QAM revision. "est." marks the synthesis estimate, which has no placement or tree. The
overflow of run 4 comes from a trial global route of the placed top, which
is not yet a stage of the flow. "mov." marks the area of the movable cells
alone. Run 12 stopped at the router's pin access and has no figures.
Runs 18, 22 to 28 and 36 to 49 were trials of variants of the named commit,
which their record describes. Runs 22 to 27 and those marked "global route"
were judged at the global route, and their figures come from the flow's
reports on global routes. Runs 36 to 43 were judged in a session whose
machine was later replaced; their build folders are gone, and the figures
left out of their rows were not kept. Run 44 rebuilt the grid of commit
4928bab on the replacement machine and gave the same routed figures as run
34. Run 51 ran sign-off's ``power`` and ``ir`` checks alone on the detailed
route of grid A2, and run 52 repeated the partition's whole sign-off on the
replacement machine, whose layout is the same as that of run 21. Runs 54
to 56 ran sign-off's ``power`` and ``ir`` checks alone: on the 64QAM
revision's partition, laid out again in the frozen outline with the figures
of run 20, and on the top's layout of 56c8ca9 with each partition counted
at the base's and at the revision's power. Runs 57 to 69 sized and tried the
outline of the 64QAM revision of the tap products: the trials of the
revision ran the base flow in copies of the layout scripts with the
outline changed, and runs 61 to 69 are the top and partition layouts in
the smaller outlines, none of which closed at the top. Run 68's DRC is the
fewest that the routed repair reached, and run 69 is a variant of run
68's commit. "top64" is the top of the 64QAM revision. Runs 70 to 82
are the revision's ECO in the frozen floorplan: runs 71 and 73 repeated
the base's whole sign-off runs on the layouts of 56c8ca9, rebuilt in this
session with the same figures as runs 52 and 53, runs 74 to 79 were trial
tops of the revision, judged as their record describes, run 80 rebuilt
run 79 from the committed flow, bit for bit, and run 82 signed off its
routed repair with one buffer more ahead of carrier 3's input registers.
Runs 83 to 86 are the release runs (``--release``) of ``make signoff`` on
a clean clone of commit 49047e2, which rebuilt every layout.

Runs 87 to 102 moved the design to the outline of release 1.1 (2072 sites
by 654 rows). Run 87 rebuilt the narrow trial top to its global route
from main (a second build of its stages 4 to 7 gave 4,610), run 88 sized
the outline from five routed trials of the revision's partition (the row
gives the one taken), and runs 89 and 90 were the two top floorplans
tried, both without a seed. Runs 91 and 98 signed off the partitions of
both revisions in the new outline. Runs 93 to 95 were variants of the
port-register balance at the tree stage, judged at the global route or
the first detailed route; run 96 is the routed repair of the flow that
was kept, whose layout equals run 90's up to the detailed route, and run
99 signed it off. Runs 97 and 100 are the revision's top, seeded from
run 96's placement, and its whole sign-off, which failed on port skew.
Runs 101 and 102 are the base top on the partition whose repair gives the
scan_en port one buffer, first unseeded and then seeded from release 1.0's
placed top, run 102 at its routed repair before the repair's port balance
was aimed at the mean again. Hold in runs 89 to 97, 101 and 102 is the
flow's figure at FF. Runs 103 to 106 are the release runs (``--release``)
of ``make signoff`` on a clean clone of commit 709c273, which rebuilt every
layout. The two tops failed only the ``record`` check, because
``runs/signoff.csv`` still held the figures of runs 99 and 100, and the
seeded base top's wire length and the revision top's cell area had moved
more than 2% from them. Runs 107 and 108 recorded the figures of those
layouts (``--record``, each in a folder of its own), and runs 109 and 110
repeated the two release runs on the same build after that record was
committed. Runs 111 to 120 are release 1.2's base layers with spare cells
and change C1: run 111 the 64QAM partition with a 250 ps budget on
``config_*``, whose new netlist took 1,220 more hold buffers; run 112 its
first sign-off with release 1.1's budget, stopped after ``electrical``
failed on a clock gate enable's slew; run 113 the same partition with the
routing stage's slew repair; run 114 both tops (overflow 60 and 91, against
78 and 92 in release 1.1). Runs 115 to 120 are whole sign-offs with
``--record`` of the six configurations on one working build. "carrierC1"
and "topC1" are change C1's levels; their last column gives the nets that
the change routed again. Hold in run 111 is the flow's figure at FF.
Runs 121 to 126 are the release runs (``--release``) of ``make signoff``
on a clean clone of commit b19d95c, release 1.2, which rebuilt every layout
and gave the figures of runs 115 to 120.

Runs 127 to 136 kept the spare outputs reachable (``SPARE_PIN_ACCESS=1``),
with the flow's own figures, hold at FF. Runs 127 to 130 put keep-outs
over every spare output before the last route, and runs 131 and 132 did
so at the tops alone, from release 1.2's global route databases. Runs 133
to 136 opened only the outputs that the last route had shut in, and are
the option's layouts. Run 137 laid change C1 on them with no spare
avoided. None was signed off.

Runs 138 to 147 recovered area in the partition's routed repair. Runs 138
to 143 were trials of the route stage alone on release 1.2's clock-tree
databases, and runs 144 and 145 laid out both revisions with
``CARRIER_AREA_RECOVERY=1``; each equals the trial of its record that was
kept (E) bit for bit. Runs 146 and 147 rebuilt both partitions with the
default, and their layouts equal those of runs 113 and 115. The slack of
these rows is the flow's own final figure over both clocks, setup at SS
and hold at FF. Their timing on OpenRCX is in the record.

Runs 148 to 151 are the top's hold recovery. Run 148 repaired release
1.2's base top from its detailed route, and runs 149 and 150 laid out both
tops from release 1.2's placed databases; run 151 rebuilt the base top
from a clean build with ``LAYOUT_RELEASE=1.3``. Their slack is the last
reading on OpenRCX's extraction, and their last column the hold cells. Run
152 laid change C1 on release 1.2's revision with only the lost branches
cut (``ECO_KEEP_BRANCHES=1``), with the stage's own figures. Runs 153 to
158 are release 1.3's base layers and change C1 (``LAYOUT_RELEASE=1.3``):
the partitions' slack is their route stage's, and the tops' the last
reading on OpenRCX's extraction, C1's top read the same way. Run 153 is the base partition's whole sign-off with
``--record``; its row gives sign-off's slack.

Runs 159 to 196 are the deskew repair on release 1.3's base layers (Run
Record: Deskew Realignment in Release 1.3). Runs 159 to 161 signed off the
three partitions, whose RTL did not change. Runs 162 to 169 are the base
top's placement attempts with the mended RTL, 170 to 172 the 64QAM top and
C1's top on the kept placement, and 173 to 196 the sign-offs and the
layouts that each fault they found led to. The tops' slack is the last
reading on OpenRCX's extraction, that of sign-off rows sign-off's own, and
a stopped run was taken off when a later layout made it stale. Runs 184
and 191 to 193 signed the partitions off again with ``--record`` on the
final commit's tree, since an earlier figure file was lost; 192 was stopped
by the kernel when memory ran out. Runs 197 to 199 are C1's top with the
metal change's check after its route: the stage with it (197), without its
mending round (198, stopped on the one fault) and the sign-off with
``--record`` (199). Runs 200 to 205 are the release runs (``--release``)
of ``make signoff`` on a clean clone of commit 6a5d97b (Run Record:
Release 1.3).

2. Records
==========

The records of the runs that changed the design are listed in the following
table.

=============================  ============================================================
Record                         Subject
=============================  ============================================================
``synthesis.rst``              first cell counts, the sizing parameter and the Vt price
``top_release.rst``            the release decision across the die and its pipelining
``reset_exchange.rst``         the exchange registers left reset one cycle early
``top_congestion.rst``         the top's global-route overflow and the floorplan fixes
``top_route.rst``              the top's partition views, clock tree and routing
``top_detail_route.rst``       the top's pin access, clock balance on global routes and detailed route
``top_upright_macros.rst``     the deskew macros upright in the vertical channels and the top's M6 over the partitions
``top_signoff.rst``            the top's whole sign-off runs, their findings and the open IR drop
``signoff_carrier.rst``        the partition's first whole sign-off, and what its first run found
``qam64_trial.rst``            the 64QAM revision's patches, benches, synthesis and trial layout
``qam64_drop.rst``             the static drop of both levels at the 64QAM revision's power
``targets.rst``                flat timing across both levels and the targets sign-off does not measure
``qam64_area.rst``             the 64QAM revision's tap products redesigned for area, three attempts
``outline.rst``                the partition outline sized from the revision, and the top in it
``xcheck_gates.rst``           the four-state reset check on the routed netlists of both levels
``frozen_check.rst``           the check that a revision keeps the base's macro placement and grid
``qam64_survivors.rst``        proofs of the 64QAM revision's surviving mutants
``qam64_targets.rst``          the project's own targets and equivalence on the 64QAM revision
``qam64_eco.rst``              the 64QAM revision as an ECO in the frozen floorplan, and its sign-off
``outline_1_1.rst``            the outline of release 1.1, the cause, attempts and sign-off
``port_skew.rst``              the port registers as the flow and sign-off read them
``hold_path_1_1.rst``          the base top's hold path at FF in release 1.1 and the routed repair's clock wire derate
``spares_1_2.rst``             release 1.2's base layers with spare cells at both levels of both revisions
``c1_eco.rst``                 change C1 in metal only on spare cells, its two forms and the routing of its nets alone
``spare_pins.rst``             the check that spare pins stay reachable, and the option that opens shut spare outputs
``area_recovery_1_2.rst``      the 64QAM partition's area by stage, the routed repair's hold padding and its recovery
``hold_repair_1_2.rst``        the tops' hold cells of release 1.2 by stage, the two extractions' split and the hold recovery
``release_1_2.rst``            the release run of release 1.2 from a clean clone
``layouts_1_3.rst``            release 1.3's base layers and change C1, their figures and the one sign-off run
``deskew_1_3.rst``             the deskew's realignment repair, its tests, the base top's placement as an ECO, the sign-offs and the metal change's check after its route
``release_1_3.rst``            the release run of release 1.3 from a clean clone, and the own targets on its layouts
=============================  ============================================================
