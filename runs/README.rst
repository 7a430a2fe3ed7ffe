Runs
====

One row a run that decided something; the record beside it gives the paths,
the cause and the fix. Figures at placement use estimated wires and ideal
clocks at the slow corner; hold (at FF) and DRC come from the routing trial.
Cells exclude taps, and the top's exclude the lanes and SRAMs. Area is the
synthesized cell area, or after placement the placed design area, which at the
top includes the lanes and SRAMs.

==========  ========  ===============  ==========  ============  ======  ========  ===  =======  =========  ========================
Commit      Level     Stage reached    WNS (ps)    TNS (ps)      Hold    Overflow  DRC  Cells    Area um2   Record
==========  ========  ===============  ==========  ============  ======  ========  ===  =======  =========  ========================
4c276b6     lane      synthesis        -28.2       -1,244        --      --        --   17,299   2,943      first-synthesis
4c276b6     top       synthesis        (estimate)  --            --      --        --   44,233   31,310     first-synthesis
4c276b6     lane      global place     -17.4       -210          --      0.10      --   19,279   3,567      lane-placement
33acbce     lane      global place     +44.3       0             --      0.10      --   20,110   3,579      lane-placement
4c276b6     top       global place     -1,892      -573,043      --      0.10      --   77,428   --         top-placement
c450206     top       global place     -393        -308,396      --      0.10      --   --       91,191     top-placement
7e0e156     top       global place     -393        -308,110      --      0.10      --   80,197   91,231     top-placement
7e0e156     lane      detailed route   +0.1        0             +2.6    0         0    --       --         lane-route-trial
0efa552     lane      sign-off         +20         0             +8      0         0    18,328   3,720      first-full-pass
0efa552     top       detailed route   -73.5       -2,255        +10.6   3,333     0    45,632   --         first-full-pass
0efa552     top       sign-off         -58.5       -1,596        -267    3,333     --   45,632   --         first-full-pass
1be2a96     top       ECO              -101.0      -2,915        +10.9   --        0    45,632   --         second-top-layout
ed278d6     top       detailed route   +26.3       0             +9.7    --        0    45,632   --         second-top-layout
ed278d6     top       sign-off         +22.3       0             -68.1   --        0    45,632   --         second-top-layout
62662ab     lane      sign-off         +20         0             +8      0         0    18,328   3,720      third-top-layout
62662ab     top       tree             +27.2       0             -10.1   --        --   45,600   --         third-top-layout
62662ab     top       global route     -55.6       -1,444        -47.8   --        --   45,600   --         third-top-layout
62662ab     top       ECO              -138.3      -3,050        -23.6   --        0    45,600   --         third-top-layout
62662ab     top       sign-off         -143.9      -2,361        -33.5   --        0    45,600   13,505     third-top-layout
341d77c     top       detailed route   -91.5       -388          --      --        30   45,600   --         third-top-layout
8f93be7     top       tree             +25.1       0             -16.2   --        --   45,600   --         fourth-top-layout
8f93be7     top       global route     -249.4      -1,829        -25.9   --        --   45,600   --         fourth-top-layout
8f93be7     top       detailed route   -20.0       -105          --      --        0    45,600   --         fourth-top-layout
8f93be7     top       ECO              +16.3       0             -60.0   --        0    45,600   --         fourth-top-layout
5f4023a     lane      sign-off         +20.3       0             +7.9    0         0    18,328   3,720      fourth-top-layout
5f4023a     top       sign-off         +5.1        0             -10.0   --        0    45,600   13,034     fourth-top-layout
4fb5439     top       global route     -62.3       --            -44.0   2,254     --   45,600   --         fifth-and-sixth-top-layouts
4fb5439     top       detailed route   +26.8       --            --      --        0    45,600   --         fifth-and-sixth-top-layouts
4fb5439     top       ECO              +26.0       0             -32.8   --        0    45,600   --         fifth-and-sixth-top-layouts
4fb5439     top       slack only       +27.5       --            -37.1   --        --   45,600   --         fifth-and-sixth-top-layouts
2a2ae22     top       global route     +21.7       0             -44.8   2,837     --   45,600   --         fifth-and-sixth-top-layouts
2a2ae22     top       detailed route   -58.2       -132.7        -87.5   --        0    45,600   --         fifth-and-sixth-top-layouts
2a2ae22     top       ECO              -51.9       -118.5        -115.7  --        0    45,600   --         fifth-and-sixth-top-layouts
214d513     top       global route     -170.6      -7,460        +10.4   2,095     --   45,600   --         seventh-top-layout
214d513     top       detailed route   -9.4        -9            --      --        0    45,600   --         seventh-top-layout
214d513     top       ECO              +13.0       0             +10.0   --        0    45,600   --         seventh-top-layout
214d513     top       sign-off, part   +12.0       0             -9.0    --        --   45,600   --         seventh-top-layout
f1df7e4     top       ECO              +21.0       0             +10.3   --        0    45,600   --         seventh-top-layout
b170d47     top       tree             +25.3       0             +10.0   --        --   45,600   --         seventh-top-layout
b170d47     top       global route     -14.0       -14           +10.6   3,246     --   45,600   --         seventh-top-layout
b170d47     top       ECO              +25.7       0             +10.9   --        0    45,600   --         seventh-top-layout
b170d47     top       slack only       +34.2       --            +9.0    --        --   45,600   --         seventh-top-layout
1a12369     top       ECO              +27.0       0             +10.9   --        0    45,600   --         seventh-top-layout
1a12369     top       slack only       +34.3       --            +8.8    --        --   45,600   --         seventh-top-layout
85c1d5a     lane      sign-off         +20.3       0             +7.9    0         0    18,328   3,720      seventh-top-layout
85c1d5a     top       sign-off         +34.2       0             +9.0    --        0    45,600   12,116     seventh-top-layout
cec5024     lane      sign-off         +20.3       0             +7.9    0         0    18,328   3,720      seventh-top-layout
cec5024     top       sign-off         +34.3       0             +8.8    --        0    45,600   12,116     seventh-top-layout
7dc89dc     top       ECO              +27.0       0             +10.9   --        0    45,600   --         seventh-top-layout
7dc89dc     top       slack only       +34.2       --            +9.0    --        --   45,600   --         seventh-top-layout
70cb315     lane      sign-off         +20.3       0             +7.9    0         0    18,328   3,720      seventh-top-layout
70cb315     top       sign-off         +34.2       0             +9.0    --        0    45,600   12,116     seventh-top-layout
a042123     top       ECO              +3.9        0             -13.0   4,237     0    --       --         eighth-top-layout
5d3dced     top       global route     -146.3      -1,010        -129.0  11,393    --   44,540   --         eighth-top-layout
5d3dced     top       ECO              -83.9       -87           -69.4   --        0    44,540   --         eighth-top-layout
5d3dced     top       slack only       -83.1       --            +7.2    --        --   44,540   --         eighth-top-layout
cf3a2a1     top       ECO              -4.2        -4            --      --        0    44,540   --         eighth-top-layout
cf3a2a1     top       slack only       +4.6        --            +10.7   --        --   44,540   --         eighth-top-layout
083d187     lane      sign-off         +14.6       0             +10.6   0         0    18,297   3,732      eighth-top-layout
083d187     top       sign-off         +4.6        0             +10.7   --        0    44,540   14,914     eighth-top-layout
83af4a6     top       tree             +29.7       0             +10.0   --        --   44,540   --         ninth-top-layout
83af4a6     top       global route     +15.5       0             +11.0   3,460     --   44,540   --         ninth-top-layout
83af4a6     top       detailed route   -7.1        -7            --      --        0    44,540   --         ninth-top-layout
83af4a6     top       ECO              +23.7       0             +10.8   --        0    44,540   --         ninth-top-layout
d42a249*    lane      detailed route   -0.8        -1            +10.2   --        0    18,297   --         ninth-top-layout
d42a249     lane      sign-off         +14.6       0             +10.6   0         0    18,297   3,732      ninth-top-layout
d42a249     top       sign-off         +11.7       0             +10.4   --        0    44,540   12,944     ninth-top-layout
==========  ========  ===============  ==========  ============  ======  ========  ===  =======  =========  ========================

From commit 0efa552 on, cells are the synthesized count and overflow the
tracks over capacity after global route; the sign-off rows give the worst
setup and hold over every mode and corner, and the top's worst hold is shift's.
In the second-top-layout rows the flow's figures are func_hi's (setup at SS,
hold at FF), and overflow was not recorded.
In the third-top-layout rows the flow's setup is the worst of func_hi and
func_lo at SS and its hold the worst of every mode at FF, from the session of
every mode; the last row is a trial of the next flow, stopped after detailed
routing. The fourth-top-layout rows read the same way, except the detailed
route row, which is func_hi's after the route stage's repair; its stages were
run from the flow of 8f93be7, which the release commit keeps up to the finish stage.
The top's WNS in the top-placement rows is the DFI pass-through, which waits for the
lane's views after its clock tree (top-placement); its register-to-register
slack is -284 ps and then +17.9 ps. Overflow is the placer's final density
overflow.

The fifth-and-sixth-top-layouts rows read as the fourth's, except that hold is
the worst of every mode at both corners: the sixth's global route and ECO
rows give shift at SS (at FF -19.0 and -87.2 ps), and its detailed route row
shift at FF, the only corner that stage reports for hold. Their global route figures are after the
repair of every mode, and their overflow the tracks over capacity that the
global router reported before that repair. The slack-only row is sign-off's
slack check alone on the fifth layout's routed DEF, before its ECO.

The seventh-top-layout rows give function hold at FF for the flow's stages,
since the flow's timer reads shift hold between the lanes and the top 40 to
65 ps worse than sign-off's on the same parasitics (see the record); the
sign-off rows give the worst hold of every mode and corner. The 214d513
sign-off row comes from a whole run stopped after its slack and electrical
checks, the b170d47 slack-only row from sign-off's slack and electrical checks
alone. Overflow is the tracks over the adjusted capacity that the global
router reported before repair, all on edges with free tracks.

The ninth-top-layout rows read output hold as sign-off does in every flow
stage (83af4a6), so their hold is the worst of every mode at FF, shift
included. The tree, global route and ECO rows come from the session of every
mode after its repair; the detailed route row is func_hi's after the route
stage's repair, whose hold figure (-146.7 ps) is left out: it matches the DFI
outputs timed against 420 ps at FF, which ``make measure-dfi`` reads at
-145.9 ps. The top's stages of 83af4a6 were run
again unchanged in the release run of d42a249 and gave the same figures. The
row marked d42a249* is a trial of the lane's route stages with the same
correction, not committed (record: Lane with the correction).
