# Sign-off of the panel timing ECO, a functional change made on release
# 1.1's routed database
include = ["signoff/edpb_chip_eco_panel_timing.limits.toml", "signoff/edpb_chip_shared.toml"]
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/final.gds"

# power and IR drop on the 1080p60 workload at four lanes
[power]
workload = "test=workload4"

# The ECO starts from release 1.1's final database and keeps its die, its
# pins and their order, and the place of every start cell outside the
# changed cones. The fill is taken out and put back, which this check does
# not count.
[frozen]
start = "build/flow/final.odb"
keep = ["outline", "pins", "pin_order", "placement"]
except = [
  "u_core.u_sr_ctrl.u_timing.pending*", "u_core.u_sr_ctrl.u_timing.shadow_cycle*", "u_core.u_sr_ctrl.u_timing.shadow_line*",
  "_23601_", "_23602_", "_23603_", "_23604_", "_23605_", "_23606_", "_23607_", "_23608_", "_23609_", "_23610_",
  "_23611_", "_23612_", "_23613_", "_23614_", "_23615_", "_23616_", "_23617_", "_23618_", "_23619_", "_23620_",
  "_23621_", "_23622_", "_23623_", "_23624_", "_23625_", "_23626_", "_23627_", "_23628_", "_23629_", "_23630_",
  "_23631_", "_23632_", "_23633_", "_23634_", "_23635_", "_23636_", "_23637_", "_23638_", "_23639_", "_23640_",
  "_23641_", "_23642_", "_23643_", "_23644_", "_23645_", "_23646_", "_23647_", "_23648_", "_23649_", "_23650_",
  "_23651_", "_23652_", "_23653_", "_23654_", "_23655_", "_23656_", "_23657_", "_23658_", "_23659_", "_23660_",
  "_23661_", "_23662_", "_23663_", "_23664_", "_23665_", "_23666_", "_23667_", "_23668_", "_23669_", "_23670_",
  "_23671_", "_23672_", "_23673_", "_23674_", "_23675_", "_23676_", "_23677_", "_23678_", "_23679_", "_23680_",
  "_23681_", "_23682_", "_23683_", "_23684_", "_23685_", "_23686_", "_23687_", "_23690_", "_23691_", "_23692_",
  "_23693_", "_23694_", "_23695_", "_23697_", "_23698_", "_23699_", "_23700_", "_23701_", "_23704_", "_23705_",
  "_23706_", "_23707_", "_23708_", "_23709_", "_23712_", "_23713_", "_23714_", "_23715_", "_23716_", "_23717_",
  "_23718_", "_23720_", "_23721_", "_23722_", "_23723_", "_23724_", "_23725_", "_23726_", "_23727_", "_23728_",
  "_23729_", "_23730_", "_23731_", "_23732_", "_23733_", "_23734_", "_23735_", "_23736_", "_23737_", "_23738_",
  "_23739_", "_23740_", "_23741_", "_23742_", "_23743_", "_23744_", "_23745_", "_23746_", "_23747_", "_23748_",
  "_23749_", "_23750_", "_23751_", "_23752_", "_23753_", "_23754_", "_23755_", "_23756_", "_23757_", "_23758_",
  "_23759_", "_23760_", "_23761_", "_23762_", "_23763_", "_23764_", "_23765_", "_23766_", "_23767_", "_23768_",
  "_23769_", "_23770_", "_23771_", "_23772_", "_23773_", "_23774_", "_23775_", "_23776_", "_23777_", "_23778_",
  "_23779_", "_23780_", "_23781_", "_23782_", "_23783_", "_23784_", "_23785_", "_23786_", "_23787_", "_23788_",
  "_23789_", "_23790_", "_23791_", "_23792_", "_23793_", "_23794_", "_23795_", "_23796_", "_23797_", "_23798_",
  "_23799_", "_23800_", "_23801_", "_23802_", "_23803_", "_23804_", "_23805_", "_23806_", "_23807_", "_23808_",
  "_23809_", "_23810_", "_23811_", "_23812_", "_23813_", "_23814_", "_23815_", "_23816_", "_23817_", "_23818_",
  "_23819_", "_23820_", "_23821_", "_23822_", "_23823_", "_23824_", "_23825_", "_23826_", "_23827_", "_23828_",
  "_23829_", "_23830_", "_23831_", "_23832_", "_23833_", "_23834_", "_23835_", "_23836_", "_23837_", "_23838_",
  "_23839_", "_23840_", "_23841_", "_23842_", "_23843_", "_23844_", "_23845_", "_23846_", "_23847_", "_23848_",
  "_23849_", "_23850_", "_23851_", "_23853_", "_23865_", "_23866_", "_23867_", "_23868_", "_23869_", "_23870_",
  "_23871_", "_23872_", "_23873_", "_23874_", "_23875_", "_23876_", "_23877_", "_23878_", "_23879_", "_23880_",
  "_23881_", "_23882_", "_23883_", "_23884_", "_23885_", "_23886_", "_23887_", "_23888_", "_23889_", "_23890_",
  "_23891_", "_23892_", "_23893_", "_23894_", "_23895_", "_23896_", "_23897_", "_23898_", "_23899_", "_23900_",
  "_23901_", "_23902_", "_23903_", "_27557_", "_27558_", "_28048_", "_28049_", "_28050_", "_28051_", "_28069_",
  "_28070_", "_28071_", "_28072_", "_28073_", "_29365_", "_29366_", "_29367_", "_29368_", "_29369_", "_29370_",
  "_29371_", "_29372_", "_29374_", "_29375_", "_29376_", "_29377_", "_29378_", "_29379_", "_29380_", "_29382_",
  "_29383_", "_29384_", "_29385_", "_29386_", "_29387_", "_29388_", "_29390_", "_29391_", "_29392_", "_29393_",
  "_29394_", "_29395_", "_29396_", "_29398_", "_29399_", "_29400_", "_29401_", "_29402_", "_29403_", "_29404_",
  "_29406_", "_29407_", "_29408_", "_29409_", "_29410_", "_29411_", "_29412_", "_29416_", "_29417_", "_29418_",
  "_29419_", "_29420_", "_29421_", "_29422_", "_29424_", "_29425_", "_29426_", "_29427_", "_29428_", "_29429_",
  "_29430_", "_29431_", "_29432_", "_29433_", "_29434_", "_29435_", "_29436_", "_29437_", "_29438_", "_29439_",
  "_29440_", "_29441_", "_29442_", "_29443_", "_29444_", "_29445_", "_29446_", "_29447_", "_29453_", "_29455_",
  "_29456_", "_29457_", "_29458_", "_29459_", "_29460_", "_29461_", "_29462_", "_29463_", "_29464_", "_29465_",
  "_29466_", "_29467_", "_29468_", "_29469_", "_29470_", "_29471_", "_29472_", "_29473_", "_29474_", "_29475_",
  "_29476_", "_29477_", "_29478_", "_29479_", "_29480_", "_29481_", "_29482_", "_29483_", "_29484_", "_29485_",
  "_29486_", "_29487_", "_29488_", "_29489_", "_29490_", "_29491_", "_29492_", "_29493_", "_29494_", "_29495_",
  "_29496_", "_29497_", "_29498_", "_29499_", "_29500_", "_29501_", "_29502_", "_29503_", "_29504_", "_29505_",
  "_29506_", "_29507_", "_29508_", "_29509_", "_29511_", "_29512_", "_29513_", "_29514_", "_29515_", "_29516_",
  "_29517_", "_29518_", "_29519_", "_29520_", "_29521_", "_29522_", "_29523_", "_29524_", "_29525_", "_29526_",
  "_29527_", "_29528_", "_29529_", "_29530_", "_29531_", "_29532_", "_29533_", "_29534_", "_29537_", "_29539_",
  "_29540_", "_29542_", "_29543_", "_29544_", "_29545_", "_29546_", "_29547_", "_29548_", "_29549_", "_29550_",
  "_29551_", "_29552_", "_29553_", "_29554_", "_29555_", "_29556_", "_29558_", "_29559_", "_29560_", "_29561_",
  "_29562_", "_29563_", "_29564_", "_29565_", "_29566_", "_29567_", "_29568_", "_29569_", "_29570_", "_29571_",
  "_29572_", "_29573_", "_29574_", "_29575_", "_29576_", "_29577_", "_29578_", "_29579_", "_29580_", "_29581_",
  "_29582_", "_29583_", "_29584_", "_29585_", "_29586_", "_29587_", "_29588_", "_29589_", "_29590_", "_29591_",
  "_29592_", "_29593_", "_29594_", "_29595_", "_29596_", "_29597_", "_29598_", "_29599_", "_29600_", "_29601_",
  "_29602_", "_29603_", "_29604_", "_29605_", "_29606_", "_29607_", "_29608_", "_29609_", "_29610_", "_29611_",
  "_29612_", "_29613_", "_29614_", "_29615_", "_29616_", "_29617_", "_29618_", "_29619_", "_29620_", "_29621_",
  "_29622_", "_29623_", "_29624_", "_29625_", "_29626_", "_29627_", "_29628_", "_29629_", "_29630_", "_29631_",
  "_29632_", "_29633_", "_29634_", "_29635_", "_29636_", "_29637_", "_29638_", "_29639_", "_29640_", "_29641_",
  "_29642_", "_29643_", "_29644_", "_29645_", "_29646_", "_29647_", "_29648_", "_29649_", "_29650_", "_29651_",
  "_29652_", "_29653_", "_29654_", "_29655_", "_29656_", "_29657_", "_29658_", "_29659_", "_29660_", "_29661_",
  "_29662_", "_29663_", "_29664_", "_29665_", "_29666_", "_29667_", "_29668_", "_29669_", "_29670_", "_29671_",
  "_29672_", "_29673_", "_29674_", "_29675_", "_29676_", "_29677_", "_29678_", "_29679_", "_29680_", "_29681_",
  "_29682_", "_29683_", "_29684_", "_29685_", "_29686_", "_29687_", "_29688_", "_29689_", "_29690_", "_29691_",
  "_29692_", "_29693_", "_29694_", "_29695_", "_29696_", "_29697_", "_29698_", "_29699_", "_29700_", "_29701_",
  "_29702_", "_29703_", "_29704_", "_29705_", "_29706_", "_29707_", "_29708_", "_29709_", "_29710_", "_29711_",
  "_29712_", "_29713_", "_29714_", "_29715_", "_29716_", "_29717_", "_29718_", "_29719_", "_29720_", "_29721_",
  "_29722_", "_29723_", "_29724_", "_29725_", "_29726_", "_29727_", "_29728_", "_29729_", "_29730_", "_29731_",
  "_29732_", "_29733_", "_29734_", "_29735_", "_29736_", "_29737_", "_29738_", "_29739_", "_29740_", "_29741_",
  "_29742_", "_29743_", "_29744_", "_29745_", "_29746_", "_29747_", "_29748_", "_29749_", "_29750_", "_29751_",
  "_29752_", "_29753_", "_29754_", "_29755_", "_29756_", "_29757_", "_29758_", "_29759_", "_29760_", "_29761_",
  "_29763_", "_29764_", "_29765_", "_29767_", "_29768_", "_29769_", "_29771_", "_29772_", "_29773_", "_29774_",
  "_29775_", "_29776_", "_29777_", "_29778_", "_29779_", "_29780_", "_29781_", "_29782_", "_35499_", "_35500_",
  "_35501_", "_35915_", "_36048_", "_36049_", "_36050_", "_36051_", "_36052_", "_36053_", "_36318_", "_36319_",
  "_36320_", "_36321_", "_36322_", "_36740_", "_36741_", "_36742_", "_36743_", "_38017_", "_38018_", "_38019_",
  "_38919_", "_38920_", "_38921_", "_38922_", "_38923_", "_39085_", "_39086_", "_39087_", "_39691_", "_39692_",
  "_39693_", "_39694_", "_39695_", "_39696_", "place8494", "place8495", "place8496", "place8497", "place8498", "place8499",
  "place8500", "place8501", "place8502", "place8503", "place8505", "place8506", "place8507", "place8508", "place8509", "place8510",
  "place8511", "place8512", "place8513", "place8514", "place8515", "place8516", "place8675", "place8724", "place8725", "place8726",
  "place8727", "place8900", "place8913", "place8914", "place9146", "place9896", "place10081", "place10082", "place10215", "place10220",
  "place10746", "place11345", "place11346", "place11355", "place11356", "place11357", "place11358", "place11359", "place11360", "place11361",
  "place11470", "place11560",
]
reason = "The 28 registers that the patch removes (pending, shadow_cycle and shadow_line) and the 772 cells of the old cones of the 79 changed registers, listed by name, are taken out of the database."

# Size of the change
# Measured on the two synthesized netlists and the release's database before
# layout: the old cones hold 772 cells and the 28 removed registers, the new
# cones 2,058 cells and 196 new registers. The new registers need up to 25
# more clock leaf buffers and two lockup latches with their ties, and the
# repair of the new cones is allowed a quarter of their cells again (the
# release's own repair, tree and hold buffers added 25% to its netlist).
[[goal]]
figure = "cells_removed"
max = 800

[[goal]]
figure = "cells_added"
max = 2850

# No start cell moves in the ECO's own stages. The release's repair rounds
# may resize a driver and legalize it again, for which 20 are allowed.
[[goal]]
figure = "cells_moved"
max = 20

# The old nets whose pins change: 1,077 on the database before routing (the
# removed cones' nets, the leaves and trees that take new loads, the clock
# branches and the scan nets). The router also moves neighbours and clock
# nets round the new cells, for which half as many again are allowed.
[[goal]]
figure = "nets_rerouted"
max = 1600
