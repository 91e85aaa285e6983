Runs
====

One row for each run of either level. WNS and TNS are setup at SS, hold is the worst hold slack at the corner named, overflow is global-route overflow, DRC is the router's violation count, and area is standard-cell area. A dash means the stage did not produce the figure. Runs that decided something have a record beside this file.

============================= ========== ================ ========= ========= =============== ========= ====== ============ =============================
Run                           Level      Stage reached    WNS (ps)  TNS (ps)  Hold (ps)       Overflow  DRC    Area (um2)   Record
============================= ========== ================ ========= ========= =============== ========= ====== ============ =============================
synth-16                      l1d_bank   synthesis        -14       \-        \-              \-        \-     2,371.5      first_synthesis
synth-21                      l1d_bank   synthesis        -19       -80       \-              \-        \-     2,787.1      first_synthesis
synth-22                      l1d_bank   synthesis        0         0         \-              \-        \-     2,901.3      first_synthesis
synth-22                      careen_l1d synthesis        -64       -2,397    \-              \-        \-     1,653.4      first_synthesis
place-1                       l1d_bank   detailed place   +136.9    0         -8.9 (SS)       \-        \-     3,223.6      first_placement
place-1                       careen_l1d detailed place   +105.9    0         \-              \-        \-     1,924.2      first_placement
route-1                       l1d_bank   detailed route   +55.8     0         +20.0 (FF)      5         4      \-           bank_first_route
route-2                       l1d_bank   detailed route   +68.4     0         +20.0 (FF)      14        0      \-           bank_first_route
route-3                       l1d_bank   detailed route   +75.4     0         +20.0 (FF)      0         0      \-           bank_first_route
signoff-1                     l1d_bank   timing, layout   +101.1    0         +20.1 (FF)      0         0      3,431.4      bank_signoff
signoff-2                     l1d_bank   full sign-off    +73.6     0         +17.4 (FF)      0         0      3,380.9      bank_signoff
signoff-3                     l1d_bank   full sign-off    +97.8     0         +18.5 (FF)      0         0      3,362.9      bank_signoff
signoff-4                     l1d_bank   full sign-off    +93.4     0         +17.4 (FF)      0         0      3,381.4      bank_signoff
route-1                       careen_l1d detailed route   +43.5     0         +10.3           34        12,516 \-           top_route
route-2                       careen_l1d GDS              +142.9    0         -98.3 (SS)      497       112    2,772.1      top_route
route-3                       careen_l1d GDS              +60.0     0         +12.0 (FF)      68        112    2,757.7      top_route
route-4                       careen_l1d GDS              +121.3    0         -1.8 (FF)       \-        112    2,692.2      top_route
route-5                       careen_l1d GDS              +133.1    0         +11.7 (FF)      100       112    2,746.1      top_route
route-6                       careen_l1d GDS              +102.3    0         +8.3 (FF)       232       112    2,825.4      top_route
route-7                       careen_l1d GDS              +94.6     0         +6.3            63        0      \-           top_signoff
signoff-1                     careen_l1d timing, layout   +102.3    0         +6.9            \-        0      \-           top_signoff
route-8                       careen_l1d GDS              +108.96   0         +6.9            \-        0      \-           top_signoff
flat-1                        both       sign-off netlist +77.6     0         +0.2 (FF)       \-        \-     29,808.7     top_signoff
synth-22-chain                careen_l1d synthesis        -132      -7,563    \-              \-        \-     1,712.6      top_route9
route-9                       careen_l1d GDS              +112.0    0         +13.7           26 (18)   0      \-           top_route9
flat-2                        both       layout netlists  +112.9    0         +13.6 (FF)      \-        \-     \-           top_route9
flat-3                        both       sign-off netlist +116.0    0         +12.4 (FF)      \-        \-     29,771.5     top_route9
signoff-2                     careen_l1d full sign-off    +133.9    0         +12.6           \-        4,196  2,720.4      top_route11
route-10                      careen_l1d GDS              +128.4    0         +2.8            52 (33)   0      \-           top_route11
route-11                      careen_l1d GDS              +136.3    0         +2.8            52 (33)   0      \-           top_route11
signoff-5                     l1d_bank   full sign-off    +93.4     0         +17.4 (FF)      0         0      3,381.4      top_route11
signoff-3                     careen_l1d full sign-off    +127.9    0         +3.8            \-        1      2,694.5      top_route11
flat-4                        both       sign-off netlist +116.0    0         +3.8 (FF)       \-        \-     29,745.6     top_route11
route-12                      careen_l1d GDS              +135.2    0         +2.8            52 (33)   0      \-           top_route12
signoff-6                     l1d_bank   full sign-off    +93.4     0         +17.4 (FF)      0         0      3,381.4      top_route12
signoff-7                     careen_l1d deck only        \-        \-        \-              \-        0      \-           top_route12
signoff-8                     careen_l1d deck, seed 7     \-        \-        \-              \-        0      \-           top_route12
signoff-9                     careen_l1d deck, seed 11    \-        \-        \-              \-        0      \-           top_route12
signoff-10                    careen_l1d deck, seed 23    \-        \-        \-              \-        0      \-           top_route12
signoff-11                    careen_l1d full sign-off    +128.8    0         +3.7            \-        0      2,694.5      top_route12
flat-5                        both       sign-off netlist +116.0    0         +3.8 (FF)       \-        \-     29,745.6     top_route12
signoff-12                    careen_l1d deck, seed 31    \-        \-        \-              \-        0      \-           top_route12
signoff-13                    careen_l1d deck, seed 47    \-        \-        \-              \-        0      \-           top_route12
gr-13a valid box west         careen_l1d global route     +38.1     0         +15.0           514 (351) \-     \-           top_route13
gr-13b valid box east         careen_l1d global route     +38.4     0         +15.0           359 (143) \-     \-           top_route13
gr-13c routability 0.8        careen_l1d global route     +67.7     0         +15.1           19 (13)   \-     \-           top_route13
gr-13d routability 0.7        careen_l1d global route     +46.3     0         +15.1           16 (9)    \-     \-           top_route13
gr-13e 0.7, congestion        careen_l1d global route     +76.7     0         +15.0           3 (4)     \-     \-           top_route13
gr-13f 0.6, congestion        careen_l1d global route     +22.8     0         +15.0           3 (6)     \-     \-           top_route13
gr-13g low-row adjustment     careen_l1d global route     +98.8     0         +15.1           951 (363) \-     \-           top_route13
gr-13h soft band              careen_l1d global route     +65.6     0         +15.0           2 (1)     \-     \-           top_route13
gr-13i hard band              careen_l1d detailed place   \-        \-        \-              \-        \-     \-           top_route13
route-13                      careen_l1d GDS              +88.1     0         +14.6           0 (0)     0      \-           top_route13
signoff-14                    l1d_bank   full sign-off    +93.4     0         +17.4 (FF)      0         0      3,381.4      closure
signoff-15                    careen_l1d full sign-off    +110.8    0         +14.1 (FF)      \-        0      2,706.3      closure
flat-6                        both       sign-off netlist +86.7     0         +14.1 (FF)      \-        \-     29,757.3     closure
signoff-16                    careen_l1d deck, seed 7     \-        \-        \-              \-        0      \-           closure
release-1                     l1d_bank   release bars     +93.4     0         +17.4 (FF)      0         0      3,381.4      release
release-1                     careen_l1d release bars     +110.8    0         +14.1 (FF)      \-        0      2,706.3      release
flat-7                        both       release netlist  +86.7     0         +14.1 (FF)      \-        \-     29,757.3     release
synth-23                      l1d_bank   synthesis        -14.7     -14.7     \-              \-        \-     2,782.5      rtl_freeze
synth-23                      careen_l1d synthesis        +18.7     0         \-              \-        \-     1,660.0      rtl_freeze
route-14 bank                 l1d_bank   GDS              +81.2     0         +19.0 (FF)      0 (0)     0      \-           clock_gating
route-14a                     careen_l1d GDS              +57.5     0         +14.3           0 (0)     0      \-           clock_gating
route-14b gate taps           careen_l1d GDS              +41.8     0         +14.3           0 (0)     0      \-           clock_gating
route-14c mesh offset         careen_l1d GDS              \-        \-        \-              0 (0)     0      \-           clock_gating
route-14                      careen_l1d GDS              +119.5    0         +12.7           0 (0)     0      \-           clock_gating
power-1.0                     both       power            \-        \-        \-              \-        \-     \-           power_gating
power-1.1                     both       power            \-        \-        \-              \-        \-     \-           power_gating
flat-8                        both       route-14 netlist +110.6    0         +11.8 (FF)      \-        \-     \-           clock_gating
signoff-17                    l1d_bank   full sign-off    +87.3     0         +18.5 (FF)      0         0      3,332.2      release_1_1
signoff-18                    careen_l1d full sign-off    +169.2    0         +11.8 (FF)      \-        0      \-           release_1_1
flat-9                        both       sign-off netlist +110.6    0         +11.8 (FF)      \-        \-     29,493.1     release_1_1
signoff-19                    careen_l1d deck, seed 7     \-        \-        \-              \-        0      \-           release_1_1
release-2                     l1d_bank   release bars     +87.3     0         +18.5 (FF)      0         0      3,332.2      release_1_1
release-2                     careen_l1d release bars     +169.2    0         +11.8 (FF)      \-        0      \-           release_1_1
route-15a one edge row        careen_l1d GDS              +68.8     0         +14.6           1 (0)     0      \-           top_outline
route-15                      careen_l1d GDS              +86.7     0         +13.8           0 (0)     0      \-           top_outline
signoff-20                    careen_l1d gatesim only     \-        \-        \-              \-        \-     \-           top_outline
signoff-21                    careen_l1d layout, timing   +105.2    0         +13.0 (FF)      \-        0      \-           top_outline
flat-10                       both       route-15 netlist +87.7     0         +13.0 (FF)      \-        \-     \-           top_outline
signoff-22                    l1d_bank   full sign-off    +87.3     0         +18.5 (FF)      0         0      3,332.2      release_1_1
signoff-23                    careen_l1d full sign-off    +105.2    0         +13.0 (FF)      \-        0      \-           release_1_1
flat-11                       both       sign-off netlist +87.7     0         +13.0 (FF)      \-        \-     29,489.2     release_1_1
release-3                     l1d_bank   release bars     +87.3     0         +18.5 (FF)      0         0      3,332.2      release_1_1
release-3                     careen_l1d release bars     +105.2    0         +13.0 (FF)      \-        0      \-           release_1_1
signoff-24                    l1d_bank   mutants only     \-        \-        \-              \-        \-     \-           bench_port_copies
signoff-25                    careen_l1d mutants only     \-        \-        \-              \-        \-     \-           bench_port_copies
signoff-26                    both       bench, two trees \-        \-        \-              \-        \-     \-           bench_port_copies
signoff-27                    careen_l1d gatesim only     \-        \-        \-              \-        \-     \-           bench_port_copies
signoff-28                    l1d_bank   gatesim only     \-        \-        \-              \-        \-     \-           bench_port_copies
route-16a                     l1d_bank   GDS              +64.1     0         +18.7 (FF)      4 (4)     0      \-           bank_outline
route-16a                     careen_l1d GDS              +104.3    0         +12.7 (FF)      0 (0)     0      \-           bank_outline
signoff-29                    l1d_bank   slack, electric  +64.6     0         +17.4 (FF)      \-        \-     \-           bank_outline
route-16b                     l1d_bank   GDS              +64.1     0         +18.7 (FF)      4 (4)     0      \-           bank_outline
route-16b                     careen_l1d GDS              +69.2     0         +13.7 (FF)      1 (0)     0      \-           bank_outline
signoff-30                    l1d_bank   slack, electric  +64.8     0         +17.4 (FF)      \-        \-     \-           bank_outline
signoff-31                    careen_l1d slack, electric  +104.7    0         +13.1 (FF)      \-        \-     \-           bank_outline
route-16c                     l1d_bank   GDS              +60.7     0         +18.7 (FF)      2 (0)     0      \-           bank_outline
route-16c                     careen_l1d GDS              +88.9     0         +14.4 (FF)      0 (0)     0      \-           bank_outline
signoff-32                    l1d_bank   slack, electric  +70.3     0         +18.5 (FF)      \-        \-     \-           bank_outline
route-16d                     l1d_bank   GDS              +77.2     0         +19.3 (FF)      3 (2)     0      \-           bank_outline
route-16d                     careen_l1d GDS              +106.5    0         +14.4 (FF)      3 (1)     0      \-           bank_outline
signoff-33                    l1d_bank   slack, electric  +88.6     0         +18.6 (FF)      \-        \-     \-           bank_outline
signoff-34                    careen_l1d slack, electric  +126.1    0         +14.2 (FF)      \-        \-     \-           bank_outline
route-16                      careen_l1d GDS              +111.7    0         +14.3 (FF)      0 (0)     0      \-           bank_outline
signoff-35                    careen_l1d slack, electric  +126.3    0         +14.1 (FF)      \-        \-     \-           bank_outline
signoff-36                    l1d_bank   full sign-off    +88.6     0         +18.6 (FF)      \-        0      3,356.7      release_1_2
signoff-37                    careen_l1d full sign-off    +126.3    0         +14.1 (FF)      \-        0      \-           release_1_2
flat-12                       both       sign-off netlist +110.2    0         +14.1 (FF)      \-        \-     29,819.4     release_1_2
release-4                     l1d_bank   release bars     +88.6     0         +18.6 (FF)      \-        0      3,356.7      release_1_2
signoff-38                    l1d_bank   deck, seed 11    \-        \-        \-              \-        0      \-           release_1_2
signoff-39                    careen_l1d deck, seed 23    \-        \-        \-              \-        0      \-           release_1_2
signoff-40                    careen_l1d deck, seed 11    \-        \-        \-              \-        0      \-           release_1_2
signoff-41                    careen_l1d power, route-15  \-        \-        \-              \-        \-     \-           top_power_1_2
signoff-42                    careen_l1d power, route-15  \-        \-        \-              \-        \-     \-           top_power_1_2
route-17a                     careen_l1d GDS              +114.1    0         +14.5 (FF)      0 (0)     0      \-           top_power_1_2
route-17b                     careen_l1d GDS              +106.5    0         +12.0 (FF)      0 (0)     0      \-           top_power_1_2
route-17c                     careen_l1d GDS              +97.7     0         +12.2 (FF)      0 (0)     0      \-           top_power_1_2
route-17d                     careen_l1d GDS              +106.5    0         +14.4 (FF)      3 (1)     0      \-           top_power_1_2
route-17e                     careen_l1d GDS              +49.7     0         +13.9 (FF)      0 (0)     0      \-           top_power_1_2
route-17f                     careen_l1d GDS              +106.2    0         +13.9 (FF)      0 (0)     0      \-           top_power_1_2
route-17g                     careen_l1d GDS              +74.5     0         +12.5 (FF)      0 (0)     0      \-           top_power_1_2
route-17h                     careen_l1d GDS              +70.6     0         +14.3 (FF)      0 (0)     0      \-           top_power_1_2
route-17i                     careen_l1d GDS              +107.1    0         +12.9 (FF)      0 (0)     0      \-           top_power_1_2
signoff-43                    careen_l1d slack, electric  +119.6    0         +11.9 (FF)      \-        \-     \-           top_power_1_2
signoff-44                    careen_l1d slack, electric  +93.5     0         +13.9 (FF)      \-        \-     \-           top_power_1_2
signoff-45                    l1d_bank   full sign-off    +88.6     0         +18.6 (FF)      \-        0      3,356.7      release_1_2
signoff-46                    careen_l1d record, partial  +93.5     0         +13.9 (FF)      \-        \-     \-           release_1_2
signoff-47                    careen_l1d deck, seed 11    \-        \-        \-              \-        0      \-           release_1_2
signoff-48                    careen_l1d deck, seed 23    \-        \-        \-              \-        0      \-           release_1_2
route-17                      l1d_bank   GDS              +77.2     0         +19.3 (FF)      3 (2)     0      \-           release_1_2
route-17                      careen_l1d GDS              +49.7     0         +13.9 (FF)      0 (0)     0      \-           release_1_2
signoff-49                    l1d_bank   full sign-off    +88.6     0         +18.6 (FF)      \-        0      3,356.7      release_1_2
signoff-50                    careen_l1d full sign-off    +93.5     0         +13.9 (FF)      \-        0      \-           release_1_2
flat-13                       both       sign-off netlist +50.7     0         +13.9 (FF)      \-        \-     29,714.9     release_1_2
release-5                     l1d_bank   release bars     +88.6     0         +18.6 (FF)      \-        0      3,356.7      release_1_2
release-5                     careen_l1d release bars     +93.5     0         +13.9 (FF)      \-        0      \-           release_1_2
rates-1                       careen_l1d RTL simulation   \-        \-        \-              \-        \-     \-           store_rates
route-18a                     careen_l1d GDS              +82.7     0         +13.3 (FF)      46 (46)   0      \-           top_power_1_3
route-18b                     careen_l1d GDS              +55.1     0         +14.0 (FF)      1 (1)     0      \-           top_power_1_3
route-18c                     careen_l1d GDS              +60.8     0         +14.0 (FF)      2 (2)     0      \-           top_power_1_3
route-18d                     careen_l1d GDS              +93.5     0         +14.2 (FF)      20 (11)   0      \-           top_power_1_3
route-18e                     careen_l1d GDS              +82.9     0         +12.8 (FF)      34 (23)   0      \-           top_power_1_3
route-18f                     careen_l1d GDS              +2.1      0         +14.3 (FF)      72 (41)   0      \-           top_power_1_3
route-18g                     careen_l1d GDS              +116.3    0         +13.7 (FF)      10 (4)    0      \-           top_power_1_3
route-18h                     careen_l1d GDS              +86.5     0         +13.4 (FF)      5 (2)     0      \-           top_power_1_3
route-18i                     careen_l1d GDS              +66.3     0         +12.5 (FF)      3 (4)     0      \-           top_power_1_3
route-18j                     careen_l1d GDS              +99.6     0         +14.0 (FF)      3 (3)     0      \-           top_power_1_3
route-18k                     careen_l1d GDS              +64.2     0         +13.9 (FF)      0 (0)     0      \-           top_power_1_3
route-18l                     careen_l1d GDS              +87.7     0         +14.2 (FF)      0 (0)     0      \-           top_power_1_3
signoff-51                    careen_l1d power, slack     +129.0    0         +13.1 (FF)      \-        \-     \-           top_power_1_3
signoff-52                    l1d_bank   power, slack     +79.9     0         +18.5 (FF)      \-        \-     \-           top_power_1_3
signoff-53                    careen_l1d slack, electric  +118.8    0         +12.9 (FF)      \-        \-     \-           top_power_1_3
route-18                      l1d_bank   GDS              +76.5     0         +18.9 (FF)      4 (0)     0      \-           release_1_3
route-18                      careen_l1d GDS              +116.3    0         +13.7 (FF)      10 (4)    0      \-           release_1_3
reset-1                       careen_l1d RTL simulation   \-        \-        \-              \-        \-     \-           reset_domains
signoff-54                    l1d_bank   full sign-off    +79.9     0         +18.5 (FF)      \-        0      3,341.2      release_1_3
signoff-55                    careen_l1d record, partial  +118.8    0         +12.9 (FF)      \-        \-     \-           release_1_3
signoff-56                    careen_l1d record, size     \-        \-        \-              \-        \-     \-           release_1_3
ci-9                          both       CI, 16 of 17     \-        \-        \-              \-        \-     \-           ci_time
signoff-57                    l1d_bank   full sign-off    +79.9     0         +18.5 (FF)      \-        0      3,341.2      release_1_3
signoff-58                    careen_l1d full sign-off    +118.8    0         +12.9 (FF)      \-        0      \-           release_1_3
flat-14                       both       sign-off netlist +114.3    0         +12.9 (FF)      \-        \-     29,438.9     release_1_3
ci-10                         both       CI, 17 of 17     \-        \-        \-              \-        \-     \-           ci_time
release-6                     l1d_bank   release bars     +79.9     0         +18.5 (FF)      \-        0      3,341.2      release_1_3
release-6                     careen_l1d release bars     +118.8    0         +12.9 (FF)      \-        0      \-           release_1_3
span-1                        careen_l1d RTL simulation   \-        \-        \-              \-        \-     \-           store_rates
============================= ========== ================ ========= ========= =============== ========= ====== ============ =============================
