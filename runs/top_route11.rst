Top level, routes 10 and 11: the deck's first findings
======================================================

The whole sign-off run on route-9 (``signoff run signoff/careen_l1d.toml -j 2 --record``, 109 minutes) was the first at the top to reach the deck. It passed 28 checks and failed drc:

::

   FAIL  drc          3 of 6 items passed, 6522 s
         fail rule/M7.W.2: 360 of 'Max. horizontal width of M7 : 640nm' at (298.08, 165.11) ...
         fail rule/V1.S.3: 19 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' ...
         fail rule/V6.S.1-2-3: 3817 of 'Min. spacing between V6 : 45nm' at (298.24, 164.99) ...
         note: the deck ran on 278 of the die's 1387 windows; --seed draws others

All three came from the top's power grid, which the earlier whole runs had never reached the deck on.

- M7.W.2 and V6: the strips' M6 straps and the banks' M6 pins joined the M9 straps by stacks straight from M6 to M9. Each stack left an M7 pad as wide as the M9 strap (1.58 um, against 0.64 um on M7's horizontal width), and its V6 cuts at a pitch of 0.114 um stood 34 nm apart.
- V1.S.3: the rail vias from M1 to the M5 straps have M2 pads that end 5 nm past their cuts, and the router put V1s on cell pins within 30 nm of their corners. The router's rules do not hold this spacing.

Route-10 put M7 straps of 0.544 um under the M9 straps, joined M6 to M7 at a cut pitch of 0.078 um, M7 to M8, and M8 to M9 at 0.114 um, and gave the rail vias two cuts in place of three. The deck then found one V1.S.3 fault and nothing else (``signoff run ... --only drc``). M2 rails over the M1 rails, as in the bank, would give the rail vias long M2 end caps, but in a trial they took so many M2 tracks in the strips that global route ended 559 gcell edges over (480 after repair) and setup fell to +61.2 ps. Route-11 keeps route-10's grid and global route, and blocks V1 within 30 nm of each of the 10,285 rail vias during detailed routing, which ended with no violation.

============================================ =========== =========== ===========
Figure                                       route-9     route-10    route-11
============================================ =========== =========== ===========
deck faults in the sampled windows           4,196       1           1
edges over, global route (after repair)      26 (18)     52 (33)     52 (33)
setup at SS, layout flow (ps)                +112.0      +128.4      +136.3
hold at FF, layout flow (ps)                 +13.7       +2.8        +2.8
flat hold at FF, layout netlists (ps)        +13.6       +3.5        \-
============================================ =========== =========== ===========

Route-10's grid moved placement and routing enough to double the soft overflow and to take the worst hold at FF to +2.8 ps, on the path from ``scan_in[9]`` to the scan input of ``u_config.bvalid_q``, an ``axi_clk`` register whose clock arrives 26 ps after the mean that the port's budget counts from.

Whole run on route-11
---------------------

``signoff run signoff/careen_l1d.toml -j 2 --record`` ran alone for 108 minutes (``runs/reports/careen_l1d_signoff.txt``):

::

   OPEN  drc          3 of 4 items passed, 6156 s
         fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (604.86, 156.89) in careen_l1d
   SIGNOFF OPEN careen_l1d (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: setup +127.9 ps and hold +3.8 ps by the top's own timing, static drop 1.60% on VDD and VSS (fed at every M9 pin shape), port registers within 22.5 ps of their clock's mean at SS, and mutants 30 of 30 and 20 of 20 with the ``buffer_entries`` run. The M3 fault lies 13 nm above bank 6's north edge, between a top-level M3 wire and the bank's own M3. The router sees the bank's abstract, whose obstructions stop at the outline, and holds no corner spacing, so it stays in ``signoff/pending``. A thin band of routing blockage along the banks' edges on the layers the top does not use for pins is the next thing to try. The deck judges 278 of the top's 1,387 windows, so other such faults may lie outside them.

Flat timing of both levels on the sign-off netlists and parasitics (``make flat-timing``):

============================================ ============ ============
Figure                                       SS           FF
============================================ ============ ============
setup slack (ps)                             +116.0       +273.3
hold slack (ps)                              +9.4         +3.8
hold, top to bank hops (ps)                  +124.3       +60.6
hold, bank to top hops (ps)                  +85.5        +34.5
clock insertion, latest register (ps)        408.5        264.3
clock skew, both levels (ps)                 47.1         37.8
bank pin arrivals (ps)                       232.4-244.7  155.2-165.1
============================================ ============ ============

The worst hold at both corners runs from ``scan_in[9]`` to the scan input of ``u_config.bvalid_q``, whose ``axi_clk`` arrives later than the clock mean from which the port's budget counts. It passes, thinly, and a hold margin for that port is worth adding in the next layout. ``make scan-shift`` shifted all ten chains with no mismatch, and ``make cell-mix-layout`` counted 203,561 placed cells, 1.14% SLVT and 2.31% of the cell area in 10,439 hold buffers.

