# OWED ACKNOWLEDGES ACROSS A COMPUTE RESET
# The compute side's acknowledges of the commit and of the status read may fall but not rise during rst, as
# acknowledge <= request_sync & (!rst | acknowledge). Each flop's D comes from a NOR of !request_sync and rst, so rst
# is replaced on that NOR by rst & !acknowledge, taken from the flop's QN by an AO22 with B1 and B2 left on the tie. The
# snapshot gate's enable ANDs the same NOR with QN, so the take keeps its function. Both AO22s sit in groups that clk clocks: c1r4
# is the nearest to the commit's flop, and c1r2 the nearest to the status flop apart from c1r3, which is kept for the
# register slave. Net and instance names are those of release 1.4's routed netlist.

# Commit: u_apply.acknowledge, QN on _05270_, D from _38121_ (A !request_sync, B rst on net1438)
connect spare_c1r4_mux A1 net1438
connect spare_c1r4_mux A2 _05270_
connect spare_c1r4_mux Y eco_apply_acknowledge_hold
connect _38121_ B eco_apply_acknowledge_hold

# Status read: u_status.acknowledge, QN on _05269_, D from _27500_ (A rst on net1445, B !request_sync)
connect spare_c1r2_mux A1 net1445
connect spare_c1r2_mux A2 _05269_
connect spare_c1r2_mux Y eco_status_acknowledge_hold
connect _27500_ A eco_status_acknowledge_hold
