# Cells of release 1.0 that the functional ECO removes and flops that it
# adds to the clock tree; written by flow/eco_plan.py, committed by
# make eco-except and compared with the plan by make eco-plan
[frozen]
except = [
  "_125658_",
  "_125657_",
  "_103749_",
  "_103748_",
  "_125656_",
  "_103747_",
  "_113425_",
  "_113424_",
  "_125655_",
  "_125654_",
  "_103745_",
  "_103746_",
  "_125653_",
  "_103744_",
  "_117819_",
  "_117818_",
  "_103743_",
  "_103741_",
  "_086978_",
  "_103742_",
  "_087533_",
  "_086985_",
  "_086981_",
  "_086979_",
  "_086980_",
  "_086984_",
  "_086982_",
  "_086983_",
  "_134488_",
  "_134483_",
  "_103738_",
  "rebuffer1499",
  "_130664_",
  "_125652_",
  "_125651_",
  "_103740_",
  "_125650_",
  "_103739_",
  "_131881_",
  "_131880_",
  "_116710_",
  "_126271_",
  "_125649_",
  "_125648_",
  "_103736_",
  "_125647_",
  "_103737_",
  "_134482_",
  "_134481_",
  "_116709_",
  "_130663_",
  "_125646_",
  "_125645_",
  "_103735_",
  "_103734_",
  "_125644_",
  "_126174_",
  "_126003_",
  "_113423_",
  "_103733_",
  "_103732_",
  "_103729_",
  "_103731_",
  "_103730_",
  "_126002_",
  "_117272_",
  "_126251_",
  "_126250_",
  "_126006_",
  "_117290_",
  "_125709_",
  "_116235_",
  "_116234_",
  "_131884_",
  "_126152_",
  "_126151_",
  "_125708_",
  "_116232_",
  "_116233_",
  "_117289_",
  "_117288_",
  "_136949_",
  "_134461_",
  "_116708_",
  "_130662_",
  "_125643_",
  "_125642_",
  "_125641_",
  "_103727_",
  "_103728_",
  "_131903_",
  "_126153_",
  "_125707_",
  "_125706_",
  "_125705_",
  "_116230_",
  "_116231_",
  "_117287_",
  "_125704_",
  "_125703_",
  "_116228_",
  "_116229_",
  "_125702_",
  "_116227_",
  "_117286_",
  "_117285_",
  "_134457_",
  "_131539_",
  "_125701_",
  "_125700_",
  "_125699_",
  "_116225_",
  "_116226_",
  "_113434_",
  "_125698_",
  "_125697_",
  "_125696_",
  "_125695_",
  "_116224_",
  "_116223_",
  "_117284_",
  "_117283_",
  "_126177_",
  "_126056_",
  "_116221_",
  "_116222_",
  "_126055_",
  "_116966_",
  "_117282_",
  "_117281_",
  "_125694_",
  "_125693_",
  "_116219_",
  "_116220_",
  "_125692_",
  "_116218_",
  "_113028_",
  "_113027_",
  "_126256_",
  "_126247_",
  "_126246_",
  "_125691_",
  "_116216_",
  "_116217_",
  "_116728_",
  "_116727_",
  "_131883_",
  "_126075_",
  "_126004_",
  "_113433_",
  "_125690_",
  "_125689_",
  "_125688_",
  "_116214_",
  "_116215_",
  "_125687_",
  "_125686_",
  "_116212_",
  "_116213_",
  "_125685_",
  "_116211_",
  "_113432_",
  "_113431_",
  "_131941_",
  "_131904_",
  "_126176_",
  "_126175_",
  "_126054_",
  "_116209_",
  "_116210_",
  "_113430_",
  "_126173_",
  "_126172_",
  "_116983_",
  "_116982_",
  "_116707_",
  "_103714_",
  "_103726_",
  "_125640_",
  "_103725_",
  "_125684_",
  "_125683_",
  "_116674_",
  "_121385_",
  "_125682_",
  "_116208_",
  "_117280_",
  "_117279_",
  "_125681_",
  "_125680_",
  "_113429_",
  "_113428_",
  "_121384_",
  "_125679_",
  "_116207_",
  "_116673_",
  "_125678_",
  "_125677_",
  "_116672_",
  "_121383_",
  "_125676_",
  "_116206_",
  "_117278_",
  "_117277_",
  "_126249_",
  "_126248_",
  "_116205_",
  "_121382_",
  "_125675_",
  "_103765_",
  "_113427_",
  "_113426_",
  "_125674_",
  "_125673_",
  "_103763_",
  "_103764_",
  "_125672_",
  "_103762_",
  "_116713_",
  "_116712_",
  "_131882_",
  "_126272_",
  "_126053_",
  "_126052_",
  "_126051_",
  "_103760_",
  "_103761_",
  "_116711_",
  "_125671_",
  "_125670_",
  "_103759_",
  "_116671_",
  "_125669_",
  "_103758_",
  "_117292_",
  "_117291_",
  "rebuffer1507",
  "_125668_",
  "_125667_",
  "_103756_",
  "_103757_",
  "_125666_",
  "_103755_",
  "_117276_",
  "_117275_",
  "_125665_",
  "_125664_",
  "_103753_",
  "rebuffer1501",
  "_103754_",
  "_125663_",
  "rebuffer1558",
  "rebuffer1498",
  "_103752_",
  "_117274_",
  "_117273_",
  "_103696_",
  "_125662_",
  "_125661_",
  "_125660_",
  "_125659_",
  "rebuffer1605",
  "_103750_",
  "rebuffer1510",
  "rebuffer1508",
  "_103751_",
  "_117191_",
  "_117190_",
  "_131879_",
  "_131878_",
  "rebuffer1572",
  "_103722_",
  "rebuffer1505",
  "_103709_",
  "rebuffer1506",
  "_103711_",
  "_086967_",
  "_103704_",
  "rebuffer1500",
  "_103703_",
  "_126270_",
  "_125639_",
  "_125638_",
  "_125637_",
  "_117271_",
  "rebuffer1573",
  "_103718_",
  "_103701_",
  "_103700_",
  "_086966_",
  "_103724_",
  "rebuffer1509",
  "_103721_",
  "_103702_",
  "rebuffer1497",
  "_103699_",
  "_103697_",
  "_103720_",
  "_103719_",
  "rebuffer302",
  "_086965_",
  "_103723_",
  "_103717_",
  "_103716_",
  "_103713_",
  "rebuffer1604",
  "_103712_",
  "_086973_",
  "rebuffer304",
  "_086971_",
  "rebuffer1503",
  "rebuffer1502",
  "_103705_",
  "rebuffer1504",
  "_103707_",
  "rebuffer1571",
  "_103695_",
  "_104630_",
  "rebuffer1387",
  "rebuffer1385",
  "rebuffer1383",
  "rebuffer1381",
  "rebuffer1377",
  "rebuffer1375",
  "rebuffer1369",
  "rebuffer1367",
  "rebuffer1365",
  "rebuffer1363",
  "rebuffer1361",
  "rebuffer1359",
  "rebuffer1357",
  "rebuffer1355",
  "rebuffer1353",
  "rebuffer1351",
  "rebuffer1349",
  "rebuffer1347",
  "rebuffer1345",
  "rebuffer1343",
  "rebuffer1341",
  "rebuffer1339",
  "rebuffer1337",
  "rebuffer1331",
  "rebuffer1329",
  "rebuffer1327",
  "rebuffer1325",
  "rebuffer1321",
  "u_result.hold_lost_q$_SDFFE_PP0P_",
  "u_result.out_lost_q$_SDFFE_PP0P_",
]
reason = "the gates of the old cones of the changed registers and ports drive nothing once those pins take their new cones, so they are removed; the new flops join the clock tree at the leaf net of the chain flop beside them"
