# Written by scripts/eco_frozen.py from the patch run (make eco-frozen); do not edit
[frozen]
start = "build/pnr/txeq/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO: the gates of the cones that the patch replaced are removed, and the new registers are new sinks of the core tree"
except = [
  # the 34 new registers, sinks of the core tree
  "u_pkt_dec.drops_clear$_SDFF_PP0_",
  "u_pkt_dec.reg_rd_addr[3]$_DFF_P_",
  "u_regs.fifo_drops[0]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[10]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[11]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[12]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[13]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[14]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[15]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[16]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[17]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[18]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[19]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[1]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[20]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[21]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[22]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[23]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[24]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[25]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[26]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[27]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[28]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[29]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[2]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[30]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[31]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[3]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[4]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[5]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[6]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[7]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[8]$_SDFFE_PP0P_",
  "u_regs.fifo_drops[9]$_SDFFE_PP0P_",
  # the 440 gates that fed only the replaced cones
  "_40845_",
  "_40846_",
  "_40847_",
  "_40848_",
  "_40935_",
  "_40936_",
  "_40937_",
  "_41004_",
  "_41009_",
  "_41010_",
  "_41011_",
  "_41012_",
  "_41088_",
  "_41089_",
  "_41090_",
  "_44258_",
  "_44259_",
  "_44261_",
  "_44262_",
  "_44263_",
  "_44264_",
  "_44265_",
  "_44266_",
  "_44267_",
  "_44268_",
  "_44272_",
  "_44273_",
  "_44274_",
  "_44275_",
  "_44276_",
  "_44277_",
  "_44280_",
  "_44281_",
  "_44282_",
  "_44283_",
  "_44286_",
  "_44287_",
  "_44288_",
  "_44289_",
  "_44290_",
  "_44293_",
  "_44294_",
  "_44295_",
  "_44299_",
  "_44300_",
  "_44301_",
  "_44302_",
  "_44304_",
  "_44305_",
  "_44306_",
  "_44307_",
  "_44308_",
  "_44310_",
  "_44311_",
  "_44312_",
  "_44313_",
  "_44314_",
  "_44316_",
  "_44317_",
  "_44318_",
  "_44319_",
  "_44320_",
  "_44322_",
  "_44323_",
  "_44324_",
  "_44325_",
  "_44329_",
  "_44330_",
  "_44331_",
  "_44334_",
  "_44335_",
  "_44336_",
  "_44338_",
  "_44339_",
  "_44340_",
  "_44341_",
  "_44344_",
  "_44345_",
  "_44346_",
  "_44347_",
  "_44351_",
  "_44352_",
  "_44353_",
  "_44355_",
  "_44356_",
  "_44357_",
  "_44358_",
  "_44361_",
  "_44362_",
  "_44363_",
  "_44366_",
  "_44367_",
  "_44368_",
  "_44371_",
  "_44372_",
  "_44373_",
  "_44376_",
  "_44377_",
  "_44378_",
  "_44379_",
  "_44381_",
  "_44382_",
  "_44383_",
  "_44384_",
  "_44385_",
  "_44388_",
  "_44389_",
  "_44390_",
  "_44392_",
  "_44393_",
  "_44394_",
  "_44395_",
  "_44396_",
  "_44398_",
  "_44399_",
  "_44400_",
  "_44401_",
  "_44403_",
  "_44404_",
  "_44405_",
  "_44407_",
  "_44408_",
  "_44409_",
  "_44412_",
  "_44413_",
  "_44414_",
  "_44416_",
  "_44417_",
  "_44418_",
  "_44420_",
  "_44421_",
  "_44422_",
  "_44426_",
  "_44427_",
  "_44430_",
  "_44431_",
  "_44432_",
  "_44434_",
  "_44435_",
  "_44436_",
  "_44438_",
  "_44503_",
  "_44506_",
  "_44508_",
  "_44509_",
  "_44512_",
  "_44513_",
  "_44514_",
  "_44515_",
  "_44516_",
  "_44518_",
  "_44519_",
  "_44521_",
  "_44522_",
  "_44524_",
  "_44525_",
  "_44527_",
  "_44529_",
  "_44530_",
  "_44533_",
  "_44535_",
  "_44536_",
  "_44537_",
  "_44538_",
  "_44539_",
  "_44540_",
  "_44543_",
  "_44544_",
  "_44545_",
  "_44546_",
  "_44548_",
  "_44549_",
  "_44552_",
  "_44554_",
  "_44555_",
  "_44557_",
  "_44558_",
  "_44560_",
  "_44561_",
  "_44564_",
  "_44566_",
  "_44567_",
  "_44569_",
  "_44570_",
  "_44572_",
  "_44573_",
  "_44575_",
  "_44576_",
  "_44578_",
  "_44579_",
  "_44582_",
  "_44584_",
  "_44585_",
  "_44587_",
  "_44588_",
  "_44652_",
  "_44653_",
  "_44654_",
  "_44655_",
  "_44656_",
  "_44657_",
  "_44658_",
  "_44659_",
  "_44660_",
  "_44661_",
  "_44662_",
  "_44663_",
  "_44664_",
  "_44665_",
  "_44666_",
  "_44667_",
  "_44669_",
  "_44670_",
  "_44672_",
  "_44673_",
  "_44675_",
  "_44676_",
  "_44678_",
  "_44679_",
  "_44680_",
  "_44681_",
  "_44682_",
  "_44684_",
  "_44685_",
  "_44686_",
  "_44687_",
  "_44688_",
  "_44689_",
  "_44690_",
  "_44691_",
  "_44692_",
  "_44693_",
  "_44694_",
  "_44695_",
  "_44696_",
  "_44697_",
  "_44698_",
  "_44699_",
  "_44700_",
  "_44702_",
  "_44703_",
  "_44704_",
  "_44705_",
  "_44706_",
  "_44707_",
  "_44708_",
  "_44709_",
  "_44710_",
  "_44711_",
  "_44712_",
  "_44713_",
  "_44714_",
  "_44715_",
  "_44717_",
  "_44718_",
  "_44719_",
  "_44720_",
  "_44721_",
  "_44722_",
  "_44723_",
  "_44724_",
  "_44725_",
  "_44726_",
  "_44727_",
  "_44728_",
  "_44729_",
  "_44730_",
  "_44732_",
  "_44733_",
  "_44734_",
  "_44735_",
  "_44736_",
  "_44738_",
  "_44739_",
  "_44740_",
  "_44741_",
  "_44742_",
  "_44744_",
  "_44745_",
  "_44746_",
  "_44747_",
  "_44812_",
  "_44813_",
  "_44814_",
  "_44815_",
  "_44816_",
  "_44817_",
  "_44818_",
  "_44819_",
  "_44820_",
  "_44821_",
  "_44822_",
  "_44823_",
  "_44824_",
  "_44825_",
  "_44826_",
  "_44827_",
  "_44829_",
  "_44830_",
  "_44832_",
  "_44833_",
  "_44835_",
  "_44836_",
  "_44838_",
  "_44839_",
  "_44840_",
  "_44841_",
  "_44842_",
  "_44844_",
  "_44845_",
  "_44846_",
  "_44847_",
  "_44848_",
  "_44849_",
  "_44850_",
  "_44851_",
  "_44852_",
  "_44853_",
  "_44854_",
  "_44855_",
  "_44856_",
  "_44857_",
  "_44858_",
  "_44859_",
  "_44860_",
  "_44862_",
  "_44863_",
  "_44864_",
  "_44865_",
  "_44866_",
  "_44867_",
  "_44868_",
  "_44869_",
  "_44870_",
  "_44871_",
  "_44872_",
  "_44873_",
  "_44874_",
  "_44875_",
  "_44877_",
  "_44878_",
  "_44879_",
  "_44880_",
  "_44881_",
  "_44883_",
  "_44884_",
  "_44885_",
  "_44886_",
  "_44887_",
  "_44888_",
  "_44889_",
  "_44890_",
  "_44892_",
  "_44893_",
  "_44894_",
  "_44895_",
  "_44896_",
  "_44898_",
  "_44899_",
  "_44900_",
  "_44901_",
  "_44902_",
  "_44904_",
  "_44905_",
  "_44906_",
  "_44907_",
  "_67681_",
  "_67682_",
  "_67683_",
  "_67684_",
  "fanout5047",
  "rebuffer11475",
  "rebuffer11655",
  "rebuffer11664",
  "rebuffer121",
  "rebuffer122",
  "rebuffer123",
  "rebuffer124",
  "rebuffer1285",
  "rebuffer130",
  "rebuffer132",
  "rebuffer134",
  "rebuffer135",
  "rebuffer141",
  "rebuffer145",
  "rebuffer1841",
  "rebuffer2094",
  "rebuffer2994",
  "rebuffer2996",
  "rebuffer3021",
  "rebuffer3188",
  "rebuffer3199",
  "rebuffer3207",
  "rebuffer3422",
  "rebuffer3854",
  "rebuffer3856",
  "rebuffer4095",
  "rebuffer5814",
  "rebuffer6400",
  "rebuffer856",
  "rebuffer928",
  "remap8843",
  "remap8844",
  "remap8845",
  "remap8846",
  "remap8847",
  "remap8848",
  "remap8852",
  "remap8853",
  "remap8854",
  "remap8855",
  "remap8856",
  "remap8857",
  "remap8858",
  "remap8859",
  "remap8860",
  "remap8861",
  "remap8862",
  "remap8863",
  "remap8864",
  "remap8865",
  "remap8873",
  "remap8874",
  "remap8875",
  "remap8876",
  "remap8877",
  "remap8878",
  "remap8879",
  "remap8880",
  "remap8881",
  "remap8882",
  "remap8883",
  "remap8884",
  "remap8885",
  "remap8886",
  "remap8887",
  "remap8888",
  "remap8889",
  "remap8890",
  "remap8891",
]
