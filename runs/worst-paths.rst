Worst paths of the first full pass
==================================

Excerpts from the sign-off run of ``runs/first-full-pass.rst``
(``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``), with
extracted wires and 5% OCV. Lines of the clock trees are shortened.

Setup, ``func`` at SS, 869.6 ps
-------------------------------

The worst core path runs from the code fetch's pending-window count to a
pending-unit register, through three high-fanout select buffers::

    Startpoint: fetch.pending_count[0]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: fetch.pending_unit[0][45]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Fanout       Cap      Slew     Delay      Time   Description
                    0.0150    0.0006    0.3863 ^ fetch.pending_count[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         3    2.0858    0.0378    0.0687    0.4550 v fetch.pending_count[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         3    1.7635    0.0125    0.0302    0.4851 v rebuffer13613/Y (BUFx3_ASAP7_75t_L)
        49   45.4347    0.0976    0.0436    0.5287 v place10256/Y (BUFx5_ASAP7_75t_L)
        63   56.4215    0.0880    0.0781    0.6068 v place10255/Y (BUFx6f_ASAP7_75t_SL)
        30   33.1667    0.1267    0.1251    0.7319 ^ _072505_/Y (INVx5_ASAP7_75t_SL)
        53   48.4513    0.0764    0.0836    0.8155 ^ place10119/Y (BUFx10_ASAP7_75t_L)
         2    1.1937    0.0241    0.0759    0.8913 ^ _073325_/Y (AND3x1_ASAP7_75t_L)
         2    4.0524    0.0591    0.0512    0.9426 ^ _073338_/Y (AO221x1_ASAP7_75t_L)
         1    0.6171    0.0158    0.0321    0.9747 ^ _073339_/Y (OR2x2_ASAP7_75t_L)
         2    2.4448    0.0255    0.0303    1.0050 ^ _073340_/Y (OA21x2_ASAP7_75t_L)
         5    3.4215    0.0573    0.0222    1.0272 v _073342_/Y (AOI21x1_ASAP7_75t_L)
         1    0.6281    0.0184    0.0472    1.0744 v _074333_/Y (AO32x1_ASAP7_75t_L)
         1    0.4468    0.0122    0.0256    1.1000 v _074334_/Y (AO21x1_ASAP7_75t_L)
         1    0.5651    0.0174    0.0433    1.1433 v _074335_/Y (OA211x2_ASAP7_75t_L)
                    0.0174    0.0000    1.1433 v fetch.pending_unit[0][45]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                        1.1433   data arrival time
                    0.0135    0.0008    1.1792 ^ fetch.pending_unit[0][45]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0261    1.1531   clock uncertainty
                              0.0273    1.1804   clock reconvergence pessimism
                             -0.0203    1.1602   library setup time
                                        1.1602   data required time
                                        0.0168   slack (MET)

Hold, ``func`` at FF
--------------------

The worst hold path ends on an SRAM write-data pin. Nine hold buffers are
already in the data path, and the SRAM's clock pin lies 54.6 ps of wire
behind its leaf buffer::

    Startpoint: ingest.table_symbol[48]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: lanes[0].symbol.symbol_table.macro (rising edge-triggered flip-flop clocked by clk_core)
    Fanout       Cap      Slew     Delay      Time   Description
        16   12.8681    0.0111    0.0222    0.1933 ^ clkbuf_leaf_51_clk_core_regs/Y (BUFx24_ASAP7_75t_L)
                    0.0112    0.0004    0.1937 ^ ingest.table_symbol[48]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.5874    0.0161    0.0315    0.2252 ^ ingest.table_symbol[48]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    0.7596    0.0055    0.0119    0.2371 ^ hold21941/Y (BUFx2_ASAP7_75t_L)
           (five more hold buffers, an inverter and two more hold buffers)
         3    6.8006    0.0190    0.0180    0.3263 v hold14106/Y (BUFx2_ASAP7_75t_L)
                    0.0144    0.0010    0.3273 v lanes[0].symbol.symbol_table.macro/wd_in[48] (fakeram_256x64)
                                        0.3273   data arrival time
        23   96.9429    0.0291    0.0480    0.2443 ^ clkbuf_leaf_60_clk_core_regs/Y (BUFx24_ASAP7_75t_L)
                    0.1237    0.0546    0.2989 ^ lanes[0].symbol.symbol_table.macro/clk (fakeram_256x64)
                              0.0100    0.3089   clock uncertainty
                             -0.0252    0.2837   clock reconvergence pessimism
                              0.0500    0.3337   library hold time
                                        0.3337   data required time
                                       -0.0064   slack (VIOLATED)

The SRAM timing views are typical only, so paths through the SRAMs are
estimates, as the run notes.
