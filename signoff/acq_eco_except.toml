# Cells of release 1.0 that the functional ECO removes and flops that it
# adds to the clock tree; written by flow/eco_plan.py, committed by
# make eco-except and compared with the plan by make eco-plan
[frozen]
except = [
  "_113169_",
  "_113168_",
  "_113167_",
  "_113166_",
  "_113164_",
  "_101624_",
  "_101623_",
  "_113165_",
  "_101622_",
  "_127319_",
  "_127318_",
  "_121898_",
  "_112727_",
  "_112575_",
  "_125624_",
  "_101621_",
  "_101620_",
  "_112191_",
  "_101317_",
  "_084421_",
  "_112190_",
  "_085693_",
  "_112189_",
  "_112187_",
  "_101389_",
  "_105455_",
  "rebuffer295",
  "_112188_",
  "_101388_",
  "_105454_",
  "_127638_",
  "_127544_",
  "_112448_",
  "_123027_",
  "_112453_",
  "_112452_",
  "_112449_",
  "_112450_",
  "_112451_",
  "_127637_",
  "_127533_",
  "_112443_",
  "_123026_",
  "_112447_",
  "_112446_",
  "_112442_",
  "_112444_",
  "_112445_",
  "_114159_",
  "_133886_",
  "_133885_",
  "_112440_",
  "_112417_",
  "_131611_",
  "_127532_",
  "_127531_",
  "_112439_",
  "_124693_",
  "_112441_",
  "_114158_",
  "_113299_",
  "_113298_",
  "_113297_",
  "_113296_",
  "_112436_",
  "_112977_",
  "_112437_",
  "_112438_",
  "_112435_",
  "_131244_",
  "_128588_",
  "_121862_",
  "_121861_",
  "_121860_",
  "_121859_",
  "_112420_",
  "_114170_",
  "_122372_",
  "_122371_",
  "_122370_",
  "_121856_",
  "_114169_",
  "_114168_",
  "_112587_",
  "_121857_",
  "_121858_",
  "_127530_",
  "_127529_",
  "_112429_",
  "_112415_",
  "_123025_",
  "_112434_",
  "_112433_",
  "_112431_",
  "_112430_",
  "_112432_",
  "_122369_",
  "_122368_",
  "_122367_",
  "_121854_",
  "_121896_",
  "_101647_",
  "_101646_",
  "_121855_",
  "_112586_",
  "_121853_",
  "_121852_",
  "_121851_",
  "_121848_",
  "_121850_",
  "_112585_",
  "_121849_",
  "_101645_",
  "_101644_",
  "_113190_",
  "_113189_",
  "_113188_",
  "_113187_",
  "_113186_",
  "_113184_",
  "_113185_",
  "_101643_",
  "_127940_",
  "_127856_",
  "_123336_",
  "_114167_",
  "_121847_",
  "_121846_",
  "_121844_",
  "_121843_",
  "_121845_",
  "_122366_",
  "_122365_",
  "_101642_",
  "_101641_",
  "_122364_",
  "_122363_",
  "_121842_",
  "_121903_",
  "_121841_",
  "_113183_",
  "_113182_",
  "_113181_",
  "_113178_",
  "_101640_",
  "_101639_",
  "_101638_",
  "_113179_",
  "_113180_",
  "_122252_",
  "_122251_",
  "_122250_",
  "_122249_",
  "_113177_",
  "_121840_",
  "_113176_",
  "_101637_",
  "_121839_",
  "_121838_",
  "_121837_",
  "_121834_",
  "_101636_",
  "_101635_",
  "_112584_",
  "_121835_",
  "_121836_",
  "_121833_",
  "_121832_",
  "_121831_",
  "_121828_",
  "_121830_",
  "_112583_",
  "_121829_",
  "_101634_",
  "_101633_",
  "_127543_",
  "_127542_",
  "_127541_",
  "_121826_",
  "_124695_",
  "_112582_",
  "_121827_",
  "_114166_",
  "_114165_",
  "_127938_",
  "_127514_",
  "_101387_",
  "_123106_",
  "_112428_",
  "_112427_",
  "_112425_",
  "_112424_",
  "_112426_",
  "_127640_",
  "_123345_",
  "_123335_",
  "_123334_",
  "_114689_",
  "_123327_",
  "_114077_",
  "_114076_",
  "_122362_",
  "_122361_",
  "_121824_",
  "_121902_",
  "_112579_",
  "_121825_",
  "_112581_",
  "_112580_",
  "_127939_",
  "_127855_",
  "_121823_",
  "_121822_",
  "_121821_",
  "_121819_",
  "_121820_",
  "_123333_",
  "_114164_",
  "_121818_",
  "_121817_",
  "_121816_",
  "_121815_",
  "_121814_",
  "_121812_",
  "_121813_",
  "_112578_",
  "_127327_",
  "_127326_",
  "_127325_",
  "_121901_",
  "_117456_",
  "_112577_",
  "_125627_",
  "_101632_",
  "_101631_",
  "rebuffer651",
  "_127540_",
  "_127539_",
  "_127538_",
  "_121900_",
  "_121811_",
  "_112576_",
  "_125626_",
  "_114163_",
  "_114162_",
  "_127537_",
  "_127536_",
  "_101630_",
  "_101629_",
  "_127535_",
  "_127534_",
  "_121810_",
  "_125625_",
  "_121899_",
  "_113175_",
  "_113174_",
  "_113173_",
  "_113172_",
  "_113171_",
  "_101626_",
  "_113170_",
  "_101628_",
  "_101627_",
  "_127639_",
  "_127572_",
  "_127571_",
  "_112740_",
  "_101625_",
  "_124694_",
  "_121808_",
  "_121809_",
  "_127509_",
  "_123332_",
  "_123331_",
  "_123330_",
  "_123329_",
  "_112416_",
  "_114688_",
  "_123328_",
  "_114161_",
  "_114160_",
  "_101373_",
  "rebuffer1541",
  "_127923_",
  "rebuffer1634",
  "rebuffer1633",
  "_101365_",
  "_101364_",
  "_101386_",
  "rebuffer1540",
  "_101376_",
  "_101377_",
  "_101363_",
  "_084414_",
  "_123555_",
  "_113163_",
  "_113162_",
  "_112423_",
  "rebuffer1607",
  "_101367_",
  "_101381_",
  "_101380_",
  "_112419_",
  "_112418_",
  "_084419_",
  "_084418_",
  "_101379_",
  "_101378_",
  "_113161_",
  "_101368_",
  "_084413_",
  "_101366_",
  "rebuffer1608",
  "_101384_",
  "rebuffer1570",
  "_112414_",
  "_084412_",
  "_113128_",
  "_112422_",
  "_112421_",
  "_101369_",
  "_101383_",
  "_101382_",
  "_101385_",
  "_084411_",
  "_084410_",
  "_084378_",
  "_101371_",
  "_101370_",
  "rebuffer1468",
  "_101372_",
  "_101375_",
  "_101374_",
  "_102027_",
  "rebuffer1419",
  "rebuffer1417",
  "rebuffer1415",
  "rebuffer1413",
  "u_result.hold_lost_q$_SDFFE_PP0P_",
  "u_result.out_lost_q$_SDFFE_PP0P_",
]
reason = "the gates of the old cones of the changed registers and ports drive nothing once those pins take their new cones, so they are removed; the new flops join the clock tree at the leaf net of the chain flop beside them"
