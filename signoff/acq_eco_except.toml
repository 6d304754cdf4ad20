# Cells of release 1.0 that the functional ECO removes and flops that it
# adds to the clock tree; written by flow/eco_plan.py, committed by
# make eco-except and compared with the plan by make eco-plan
[frozen]
except = [
  "_122015_",
  "_122014_",
  "_122013_",
  "_113349_",
  "_122012_",
  "_122011_",
  "_112939_",
  "_112941_",
  "_112940_",
  "_122010_",
  "_122009_",
  "_122008_",
  "_113348_",
  "_122007_",
  "_122006_",
  "_112936_",
  "_112938_",
  "_112937_",
  "_113347_",
  "_097313_",
  "_081598_",
  "_113346_",
  "_086363_",
  "rebuffer1433",
  "_100657_",
  "_100653_",
  "_100651_",
  "_100652_",
  "_100656_",
  "_100654_",
  "_100655_",
  "_132158_",
  "_132157_",
  "_128319_",
  "_122202_",
  "_121381_",
  "_112481_",
  "_112480_",
  "_112933_",
  "_126999_",
  "_132156_",
  "_132155_",
  "_132154_",
  "_122201_",
  "_122005_",
  "_112479_",
  "_111638_",
  "_126998_",
  "_126997_",
  "_132396_",
  "_128372_",
  "_128371_",
  "_122054_",
  "_122053_",
  "_122004_",
  "_100761_",
  "_121539_",
  "_122200_",
  "_128318_",
  "_128317_",
  "_122002_",
  "_128316_",
  "_128315_",
  "_128314_",
  "_121380_",
  "_122199_",
  "_122003_",
  "_134332_",
  "_132234_",
  "_129067_",
  "_129066_",
  "_129064_",
  "_114306_",
  "_129065_",
  "_112969_",
  "rebuffer595",
  "_134331_",
  "_132233_",
  "_129177_",
  "_129176_",
  "_129063_",
  "_100767_",
  "_128955_",
  "_112968_",
  "_128599_",
  "_128455_",
  "_122000_",
  "_121994_",
  "_128313_",
  "_128312_",
  "_128311_",
  "_121379_",
  "_122001_",
  "_122198_",
  "_129144_",
  "_129143_",
  "_129142_",
  "_129141_",
  "_114563_",
  "_129140_",
  "_114562_",
  "_112967_",
  "_112966_",
  "_129139_",
  "_129138_",
  "_129137_",
  "_129136_",
  "_114561_",
  "_129135_",
  "_114237_",
  "_112965_",
  "_112964_",
  "_134339_",
  "_132232_",
  "_121901_",
  "_112963_",
  "_129134_",
  "_129133_",
  "_129131_",
  "_114560_",
  "_129132_",
  "_134338_",
  "_132231_",
  "_121902_",
  "_112962_",
  "_129130_",
  "_129129_",
  "_129127_",
  "_114559_",
  "_129128_",
  "_128954_",
  "_122205_",
  "_122204_",
  "_122203_",
  "_112486_",
  "_122043_",
  "_112961_",
  "_112935_",
  "_112934_",
  "_129175_",
  "_129174_",
  "_129173_",
  "_129062_",
  "_100766_",
  "_129061_",
  "_111997_",
  "_112960_",
  "_112959_",
  "_129208_",
  "_129207_",
  "_129206_",
  "_129126_",
  "_114305_",
  "_129125_",
  "_114558_",
  "_112958_",
  "_112957_",
  "_134337_",
  "_132230_",
  "_121903_",
  "_111643_",
  "_129124_",
  "_129123_",
  "_129121_",
  "_114557_",
  "_129122_",
  "_132590_",
  "_132395_",
  "_132394_",
  "_128953_",
  "_100765_",
  "_128670_",
  "_114236_",
  "_112956_",
  "_112955_",
  "_129241_",
  "_129060_",
  "_097290_",
  "_129059_",
  "_129058_",
  "_129056_",
  "_114304_",
  "_129057_",
  "_128310_",
  "_128309_",
  "_122197_",
  "_121999_",
  "_122196_",
  "_121998_",
  "_121997_",
  "_121494_",
  "_111286_",
  "_111637_",
  "_132589_",
  "_132404_",
  "_129055_",
  "_114303_",
  "_128669_",
  "_114235_",
  "_097289_",
  "_097288_",
  "_132591_",
  "_132393_",
  "_128952_",
  "_100764_",
  "_128668_",
  "_114234_",
  "_111642_",
  "_111641_",
  "_132613_",
  "_132597_",
  "_132596_",
  "_128667_",
  "_100763_",
  "_129120_",
  "_097287_",
  "_097286_",
  "_132392_",
  "_132391_",
  "_132390_",
  "_128951_",
  "rebuffer1463",
  "_100762_",
  "_128666_",
  "_114233_",
  "_112954_",
  "_112953_",
  "_122042_",
  "_122041_",
  "_122040_",
  "_113351_",
  "_122039_",
  "_122038_",
  "_112952_",
  "_111861_",
  "_111860_",
  "_122037_",
  "_122036_",
  "_122035_",
  "_113350_",
  "_122034_",
  "_122033_",
  "_112949_",
  "_112951_",
  "_112950_",
  "_122032_",
  "_122031_",
  "_122030_",
  "_122029_",
  "_112485_",
  "_122028_",
  "_112948_",
  "_111640_",
  "_111639_",
  "_122067_",
  "_122052_",
  "_122051_",
  "_112337_",
  "_112336_",
  "_122026_",
  "_112484_",
  "_122027_",
  "_122025_",
  "_122024_",
  "_122023_",
  "_122022_",
  "_112483_",
  "_122021_",
  "_112945_",
  "_112947_",
  "_112946_",
  "_122020_",
  "_122019_",
  "_122018_",
  "_122017_",
  "rebuffer1432",
  "_112482_",
  "rebuffer1421",
  "_122016_",
  "rebuffer1499",
  "rebuffer1389",
  "_112942_",
  "_112944_",
  "_112943_",
  "rebuffer1283",
  "rebuffer1348",
  "_132153_",
  "_132152_",
  "rebuffer1431",
  "_121493_",
  "rebuffer1346",
  "_097284_",
  "rebuffer1347",
  "_097285_",
  "_081597_",
  "_112477_",
  "_112476_",
  "_126182_",
  "_122195_",
  "_122194_",
  "_122193_",
  "_100756_",
  "rebuffer1296",
  "rebuffer1295",
  "_111285_",
  "_121989_",
  "_112478_",
  "rebuffer1363",
  "_100759_",
  "rebuffer292",
  "rebuffer1362",
  "_100752_",
  "_100751_",
  "_100758_",
  "_100754_",
  "_100753_",
  "rebuffer290",
  "_121996_",
  "_113344_",
  "_113343_",
  "_121993_",
  "_100755_",
  "rebuffer1498",
  "_121991_",
  "_113342_",
  "rebuffer291",
  "_100750_",
  "rebuffer1345",
  "_097282_",
  "_097281_",
  "_097280_",
  "_113338_",
  "_100328_",
  "_086327_",
  "u_result.hold_lost_q$_SDFFE_PP0P_",
  "u_result.out_lost_q$_SDFFE_PP0P_",
]
reason = "the gates of the old cones of the changed registers and ports drive nothing once those pins take their new cones, so they are removed; the new flops join the clock tree at the leaf net of the chain flop beside them"
