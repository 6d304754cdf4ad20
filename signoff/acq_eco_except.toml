# Cells of release 1.0 that the functional ECO removes and flops that it
# adds to the clock tree; written by flow/eco_plan.py, committed by
# make eco-except and compared with the plan by make eco-plan
[frozen]
except = [
  "_123825_",
  "_123824_",
  "_123823_",
  "_114566_",
  "_123821_",
  "_114563_",
  "_123822_",
  "_114565_",
  "_114564_",
  "_125002_",
  "_125001_",
  "_125000_",
  "_124999_",
  "_124998_",
  "_115666_",
  "_124997_",
  "_115668_",
  "_115667_",
  "_114766_",
  "_101453_",
  "_085407_",
  "_114765_",
  "_086454_",
  "_101013_",
  "_084672_",
  "_084670_",
  "_084671_",
  "_101012_",
  "_101011_",
  "_084673_",
  "_129464_",
  "_129348_",
  "_114268_",
  "_125559_",
  "_115194_",
  "_115193_",
  "_114269_",
  "_115192_",
  "_101010_",
  "_125558_",
  "_125557_",
  "_125556_",
  "_115665_",
  "_115664_",
  "_115191_",
  "_115663_",
  "_115662_",
  "_114267_",
  "_114266_",
  "rebuffer3225",
  "rebuffer1371",
  "rebuffer1370",
  "_132048_",
  "_132030_",
  "_123817_",
  "rebuffer1369",
  "rebuffer1368",
  "_129864_",
  "_123820_",
  "_123819_",
  "_114561_",
  "_123818_",
  "_114562_",
  "_115190_",
  "_115189_",
  "_115188_",
  "_101009_",
  "_114265_",
  "_101514_",
  "_101513_",
  "_114264_",
  "_114263_",
  "_124535_",
  "_124332_",
  "_124331_",
  "_114585_",
  "_123842_",
  "_114584_",
  "_123843_",
  "_115687_",
  "_115686_",
  "_124534_",
  "_124436_",
  "_115221_",
  "_115220_",
  "_115219_",
  "_114288_",
  "_101021_",
  "_115685_",
  "_129075_",
  "_129074_",
  "_129073_",
  "_124051_",
  "_114261_",
  "_101510_",
  "_115187_",
  "_114262_",
  "_101008_",
  "_115218_",
  "_115217_",
  "_115216_",
  "_115215_",
  "_115214_",
  "_114287_",
  "_101020_",
  "_114286_",
  "_115213_",
  "_115212_",
  "_115211_",
  "_101019_",
  "_114285_",
  "_114284_",
  "_115210_",
  "_114583_",
  "_114582_",
  "_124290_",
  "_124289_",
  "_123841_",
  "_123840_",
  "_123839_",
  "_123838_",
  "_114581_",
  "_114580_",
  "_124533_",
  "_124435_",
  "_115209_",
  "_115208_",
  "_115207_",
  "_114283_",
  "_101018_",
  "_115684_",
  "_124288_",
  "_124287_",
  "_123837_",
  "_123836_",
  "_123835_",
  "_123834_",
  "_114579_",
  "_114282_",
  "_124658_",
  "_124602_",
  "_124286_",
  "_124285_",
  "_123833_",
  "_114281_",
  "_101017_",
  "_114280_",
  "_124520_",
  "_124519_",
  "_124302_",
  "_124301_",
  "_115206_",
  "_114279_",
  "_114578_",
  "_114278_",
  "_124518_",
  "_124418_",
  "_115205_",
  "_115204_",
  "_115203_",
  "_114277_",
  "_101016_",
  "_114577_",
  "_124517_",
  "_124300_",
  "_124299_",
  "_123848_",
  "_114575_",
  "_123832_",
  "_123831_",
  "_114576_",
  "_123775_",
  "_123774_",
  "_123773_",
  "_101015_",
  "_114276_",
  "_114275_",
  "_115202_",
  "_115683_",
  "_115682_",
  "_124284_",
  "_124283_",
  "_115166_",
  "_101007_",
  "_114260_",
  "_114259_",
  "_115186_",
  "_115185_",
  "_101509_",
  "_125024_",
  "_125023_",
  "_115655_",
  "_115654_",
  "_125022_",
  "_125021_",
  "_115681_",
  "_129865_",
  "_123830_",
  "_114574_",
  "_123828_",
  "_114571_",
  "_123829_",
  "_114573_",
  "_114572_",
  "_125020_",
  "_125019_",
  "_125018_",
  "_115679_",
  "_125017_",
  "_125016_",
  "_115680_",
  "_132219_",
  "_130172_",
  "_130171_",
  "_125015_",
  "_125014_",
  "_115678_",
  "_115677_",
  "_115676_",
  "_125013_",
  "_125012_",
  "_125011_",
  "_115675_",
  "_115674_",
  "rebuffer596",
  "_125009_",
  "_125010_",
  "_115938_",
  "_123772_",
  "_123771_",
  "_115201_",
  "_115200_",
  "_115199_",
  "_114274_",
  "_101014_",
  "_115673_",
  "_124537_",
  "_124298_",
  "_124297_",
  "_114611_",
  "_114569_",
  "_123827_",
  "_123826_",
  "_114570_",
  "_115198_",
  "_115197_",
  "_115196_",
  "_115195_",
  "_114272_",
  "_101515_",
  "_114273_",
  "_114271_",
  "_114270_",
  "_125625_",
  "_125606_",
  "_125605_",
  "_115937_",
  "_125259_",
  "_115672_",
  "_125008_",
  "_114568_",
  "_114567_",
  "_125007_",
  "_125006_",
  "_125005_",
  "_115936_",
  "_125003_",
  "rebuffer1488",
  "_115669_",
  "rebuffer1484",
  "_125004_",
  "_115671_",
  "_115670_",
  "rebuffer3287",
  "rebuffer1410",
  "_129479_",
  "_129387_",
  "rebuffer1544",
  "rebuffer1543",
  "_114257_",
  "rebuffer1485",
  "_101507_",
  "rebuffer3296",
  "_101508_",
  "_085219_",
  "_101003_",
  "_101002_",
  "_125555_",
  "_115184_",
  "_115183_",
  "_114258_",
  "rebuffer1590",
  "_114253_",
  "rebuffer1591",
  "_114256_",
  "_114255_",
  "_114252_",
  "_100999_",
  "rebuffer4090",
  "_100998_",
  "_115181_",
  "rebuffer1568",
  "_114764_",
  "rebuffer1476",
  "_101001_",
  "_102459_",
  "_084669_",
  "_084245_",
  "_115182_",
  "_114763_",
  "_114762_",
  "rebuffer1478",
  "_101006_",
  "_101000_",
  "rebuffer3967",
  "rebuffer1477",
  "_101004_",
  "_084668_",
  "_101504_",
  "_101503_",
  "_101505_",
  "_101502_",
  "_101501_",
  "_101445_",
  "u_result.hold_lost_q$_SDFFE_PP0P_",
  "u_result.out_lost_q$_SDFFE_PP0P_",
]
reason = "the gates of the old cones of the changed registers and ports drive nothing once those pins take their new cones, so they are removed; the new flops join the clock tree at the leaf net of the chain flop beside them"
