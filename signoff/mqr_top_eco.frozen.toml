# Written by eco/frozen_except.py from the ECO's change report; do not edit.
[frozen]
except = [
  "_17987_",
  "_17988_",
  "_17993_",
  "_18031_",
  "_18035_",
  "_18036_",
  "_18041_",
  "_18042_",
  "_18045_",
  "_18048_",
  "_18049_",
  "_18050_",
  "_18051_",
  "_18052_",
  "_18053_",
  "_18054_",
  "_18372_",
  "_18393_",
  "_18394_",
  "_18395_",
  "_18397_",
  "_18398_",
  "_18401_",
  "_18403_",
  "_18406_",
  "_18407_",
  "_18408_",
  "_18415_",
  "_18416_",
  "_18417_",
  "_18422_",
  "_18425_",
  "_18426_",
  "_18427_",
  "_18429_",
  "_18433_",
  "_18434_",
  "_18436_",
  "_18437_",
  "_18438_",
  "_18441_",
  "_18442_",
  "_18449_",
  "_18450_",
  "_18451_",
  "_18460_",
  "_18461_",
  "_18542_",
  "_18544_",
  "_18545_",
  "_18546_",
  "_18547_",
  "_18549_",
  "_18550_",
  "_18551_",
  "_19973_",
  "_19999_",
  "_20029_",
  "_20056_",
  "_20084_",
  "_20145_",
  "_20199_",
  "_20255_",
  "_20288_",
  "_20314_",
  "_20340_",
  "_20373_",
  "_20400_",
  "_21612_",
  "_21615_",
  "_21616_",
  "_21617_",
  "_21618_",
  "_21619_",
  "_21620_",
  "_21621_",
  "_21622_",
  "_21623_",
  "_21624_",
  "_21625_",
  "_21626_",
  "_21627_",
  "_21628_",
  "_21629_",
  "_21630_",
  "_21631_",
  "_21632_",
  "_21633_",
  "_21634_",
  "_21635_",
  "_21636_",
  "_21637_",
  "_21639_",
  "_21642_",
  "_21643_",
  "_21645_",
  "_21646_",
  "_21647_",
  "_21728_",
  "_21734_",
  "_21735_",
  "_21737_",
  "_21743_",
  "_21744_",
  "_21745_",
  "_21861_",
  "_21862_",
  "_21868_",
  "_21869_",
  "_21870_",
  "_21873_",
  "_21874_",
  "_21885_",
  "_21892_",
  "_21894_",
  "_21895_",
  "_21901_",
  "_21902_",
  "_21906_",
  "_21911_",
  "_21916_",
  "_21922_",
  "_21923_",
  "_21925_",
  "_21931_",
  "_21933_",
  "_21936_",
  "_21943_",
  "_21945_",
  "_21954_",
  "_21956_",
  "_21964_",
  "_21966_",
  "_21969_",
  "_21971_",
  "_21973_",
  "_21975_",
  "_21976_",
  "_21978_",
  "_21979_",
  "_21981_",
  "_21983_",
  "_21984_",
  "_21986_",
  "_21987_",
  "_21989_",
  "_21991_",
  "_21992_",
  "_21994_",
  "_21995_",
  "_21997_",
  "_21999_",
  "_22000_",
  "_22061_",
  "_22062_",
  "_22147_",
  "_22180_",
  "_22182_",
  "_22183_",
  "_22184_",
  "_22185_",
  "_22186_",
  "_22187_",
  "_22188_",
  "_22189_",
  "_22190_",
  "_22191_",
  "_22192_",
  "_22193_",
  "_22194_",
  "_22195_",
  "_22196_",
  "_22197_",
  "_22198_",
  "_22199_",
  "_22200_",
  "_22201_",
  "_22202_",
  "_22203_",
  "_22204_",
  "_22205_",
  "_22206_",
  "_22207_",
  "_22208_",
  "_22209_",
  "_22210_",
  "_22211_",
  "_22212_",
  "_22214_",
  "_22215_",
  "_22216_",
  "_22217_",
  "_22218_",
  "_22219_",
  "_22220_",
  "_22221_",
  "_22222_",
  "_22223_",
  "_22224_",
  "_22226_",
  "_22227_",
  "_22228_",
  "_22229_",
  "_22230_",
  "_25137_",
  "_25141_",
  "_25143_",
  "_25146_",
  "_25148_",
  "_25383_",
  "_25385_",
  "load_slew3207",
  "rebuffer1719",
  "rebuffer1790",
  "rebuffer1799",
  "rebuffer1801",
  "rebuffer2294",
  "rebuffer2300",
  "rebuffer2495",
  "rebuffer3631",
  "rebuffer3640",
  "rebuffer5920",
  "rebuffer8110",
  "rebuffer8137",
  "remap3389",
  "remap3390",
  "remap3391",
  "remap3426",
  "remap3444",
  "remap3449",
  "remap3450",
  "remap3493",
  "remap3570",
  "remap3571",
  "remap3735",
  "remap3780",
  "remap3818",
  "remap3819",
  "remap3820",
  "remap3821",
  "remap5929",
  "remap5930",
  "remap5931",
  "remap5935",
  "remap8166",
  "remap8173",
  "remap8182",
  "remap8183",
  "remap8189",
  "remap8190",
  "remap8191",
  "remap8192",
  "remap8195",
  "remap8196",
  "remap8197",
  "remap8198",
  "remap8230",
  "remap8231",
  "remap8232",
  "remap8233",
  "u_ahb_slave.control_halt$_DFFE_PP_",
  "u_ahb_slave.control_write$_SDFF_PP0_",
  "u_ahb_slave.u_halted_sync.stage1$_DFF_P_",
  "u_ahb_slave.u_halted_sync.stage2$_DFF_P_",
  "u_dispatch.message_halted$_DFFE_PP_",
  "u_dispatch.over_length_halted$_DFF_P_",
  "u_halt_sync.stage1$_DFF_P_",
  "u_halt_sync.stage2$_DFF_P_",
  "u_leg_ingress.out_data[128]$_DFFE_PP_",
  "u_leg_ingress.skid_data[128]$_DFFE_PP_",
  "u_packer.entries_released[1]$_DFF_P_",
  "u_packer.entries_released[1]$_SDFF_PP0_",
  "u_reject_merge.u_over_length_fifo.entries[0][27]$_DFFE_PP_",
  "u_reject_merge.u_over_length_fifo.entries[1][27]$_DFFE_PP_",
]
