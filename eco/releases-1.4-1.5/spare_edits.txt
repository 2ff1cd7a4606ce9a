# OWED ACKNOWLEDGES
# The register slave's settle register and its gates, on the spare group c1r3 among the slave's flops, the only group
# of the strip that hclk clocks. Net and instance names are those of release 1.3's routed netlist.

# settle[0] <= !hresetn, from the inverted hresetn branch beside the group
connect spare_c1r3_flop0 D net16265

# settle[1] <= settle[0] | !hresetn, as NAND(hresetn, !settle[0]), from a true hresetn branch beside the group
connect spare_c1r3_nand A net1487
connect spare_c1r3_nand B spare_c1r3_flop0_scan_qn
connect spare_c1r3_nand Y eco_settle_next
connect spare_c1r3_flop1 D eco_settle_next

# acknowledge_seen = acknowledge_sync | settle[1]: the status acknowledge's synchronizer output _05207_ holds
# !acknowledge_sync, and its two loads take !acknowledge_seen from the AO22 with B1 and B2 left low
connect spare_c1r3_mux A1 _05207_
connect spare_c1r3_mux A2 spare_c1r3_flop1_scan_qn
connect spare_c1r3_mux Y eco_acknowledge_seen_n
connect _38009_ A eco_acknowledge_seen_n
connect _38146_ A1 eco_acknowledge_seen_n

# commit_waits = commit_busy | settle[1]: _13458_ holds !commit_busy for the slave's wait states and COMMIT reads, and
# its two loads take !commit_waits from the AOI22, with B1 and B2 left low, and an inverter
connect spare_c1r3_aoi A1 _13458_
connect spare_c1r3_aoi A2 spare_c1r3_flop1_scan_qn
connect spare_c1r3_aoi Y eco_commit_waits
connect spare_c1r3_inv0 A eco_commit_waits
connect spare_c1r3_inv0 Y eco_commit_waits_n
connect _26084_ A eco_commit_waits_n
connect _38016_ A eco_commit_waits_n
