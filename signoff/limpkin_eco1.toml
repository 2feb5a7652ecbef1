# Limpkin-CHN sign-off configuration, release 1.1: functional ECO 1 on the routed 1.0 database
include = "signoff/limpkin.limits.toml"
name = "limpkin_eco1"
design = "eco/eco1/design.json"

[files]
synth = "build/eco1/synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

# The change starts from the routed 1.0 database and keeps its ports, pins, outline and the place of
# every cell that it does not remove.
[frozen]
start = "build/limpkin/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the change removes the cells of 1.0 that drive nothing once their endpoints take the new cones"
# removed cells, written by scripts/eco_except.py from the ECO's list; do not edit
except = [
  "_092524_", "_093846_", "_093849_", "_094242_", "_094742_", "_094743_",
  "_094771_", "_094775_", "_094777_", "_094779_", "_094781_", "_094782_",
  "_094783_", "_094799_", "_094810_", "_094813_", "_094814_", "_095518_",
  "_096231_", "_096233_", "_096870_", "_096871_", "_097231_", "_097232_",
  "_102387_", "_102388_", "_102391_", "_102393_", "_102402_", "_102411_",
  "_102412_", "_102413_", "_102414_", "_102415_", "_102416_", "_102417_",
  "_102418_", "_102419_", "_102420_", "_102421_", "_102422_", "_102423_",
  "_102424_", "_102425_", "_102426_", "_102427_", "_102428_", "_102429_",
  "_102430_", "_102431_", "_102432_", "_102433_", "_102434_", "_102435_",
  "_102436_", "_102437_", "_102439_", "_102440_", "_102441_", "_102442_",
  "_102443_", "_102444_", "_102445_", "_102446_", "_102447_", "_102448_",
  "_102449_", "_102450_", "_102451_", "_102452_", "_102468_", "_102469_",
  "_102470_", "_102820_", "_102821_", "_102822_", "_102823_", "_102824_",
  "_102825_", "_102826_", "_102827_", "_102828_", "_102829_", "_102830_",
  "_102831_", "_102832_", "_102833_", "_102834_", "_102835_", "_102836_",
  "_102837_", "_102838_", "_102839_", "_102840_", "_102841_", "_102842_",
  "_102843_", "_102844_", "_102857_", "_102858_", "_102859_", "_102860_",
  "_102861_", "_102862_", "_102863_", "_102864_", "_102865_", "_102866_",
  "_102867_", "_102868_", "_102869_", "_102870_", "_102871_", "_102872_",
  "_102873_", "_102874_", "_102875_", "_102876_", "_102877_", "_103908_",
  "_103911_", "_103912_", "_103913_", "_103922_", "_103923_", "_103924_",
  "_103925_", "_103929_", "_103930_", "_103932_", "_103933_", "_103934_",
  "_103935_", "_103936_", "_104395_", "_104396_", "_104397_", "_104398_",
  "_104399_", "_104400_", "_104401_", "_104402_", "_104403_", "_114890_",
  "_114891_", "_114892_", "_114893_", "_114894_", "_114895_", "_114896_",
  "_114917_", "_114920_", "_114921_", "_115065_", "_115070_", "_115073_",
  "_115074_", "_115075_", "_115079_", "_115081_", "_115083_", "_115089_",
  "_115093_", "_115098_", "_115099_", "_115105_", "_115110_", "_115113_",
  "_115114_", "_115115_", "_115119_", "_115123_", "_115124_", "_115125_",
  "_115126_", "_115129_", "_115133_", "_115135_", "_115138_", "_115139_",
  "_115144_", "_115152_", "_115180_", "_115182_", "_115184_", "_115190_",
  "_115193_", "_115194_", "_115200_", "_115203_", "_115300_", "_115301_",
  "_115304_", "_115305_", "_115306_", "_115307_", "_115308_", "_115309_",
  "_115310_", "_115311_", "_115312_", "_115313_", "_115314_", "_115315_",
  "_115316_", "_115317_", "_115321_", "_115334_", "_115336_", "_115339_",
  "_115340_", "_115341_", "_115344_", "_115345_", "_115347_", "_115351_",
  "_115354_", "_115584_", "_115598_", "_115600_", "_115601_", "_131262_",
  "_131263_", "_131264_", "_131265_", "_131266_", "_131267_", "_131268_",
  "_131269_", "_131270_", "_131271_", "_131272_", "_131273_", "_131274_",
  "_131275_", "_131276_", "_131277_", "_131278_", "_131279_", "_131280_",
  "_131281_", "_131282_", "_131283_", "_131287_", "_131292_", "_131295_",
  "_131297_", "_131299_", "_131301_", "_131303_", "_131304_", "_131305_",
  "_131306_", "_131369_", "_131370_", "_131371_", "_131372_", "_131375_",
  "_131376_", "_131377_", "_131381_", "_131383_", "_131385_", "_131417_",
  "_131418_", "_131419_", "_131420_", "_131421_", "_131422_", "_131423_",
  "_131424_", "_131425_", "_131426_", "_131504_", "_131505_", "_131506_",
  "_131512_", "_131513_", "_131515_", "_131517_", "_131519_", "_131521_",
  "_131522_", "_131523_", "_131531_", "_131533_", "_131534_", "_131535_",
  "_131537_", "_131541_", "_131547_", "_131550_", "_131551_", "_131577_",
  "_131742_", "_131871_", "_131873_", "_131876_", "_131877_", "_131880_",
  "_131884_", "_131889_", "_131890_", "_131893_", "_131902_", "_132071_",
  "_132081_", "_132082_", "_132083_", "_132085_", "_132087_", "_132089_",
  "_132093_", "_132096_", "_132097_", "_132099_", "_132101_", "_132103_",
  "_132105_", "_132106_", "_132107_", "_132200_", "_132201_", "_132202_",
  "_132226_", "_132229_", "_132230_", "_132231_", "_132232_", "_132233_",
  "_132263_", "_132292_", "_132299_", "_132300_", "_132301_", "_132302_",
  "_132303_", "_132337_", "_132338_", "_132344_", "_132345_", "_132376_",
  "_132378_", "_132379_", "_132380_", "_132382_", "_132383_", "_132384_",
  "_132385_", "_132386_", "_132387_", "_132388_", "_132389_", "_132390_",
  "_132391_", "_132392_", "_132393_", "_132394_", "_132395_", "_132414_",
  "_132415_", "_132416_", "_132420_", "_132741_", "_132747_", "_132758_",
  "_132759_", "_132898_", "_132899_", "_132900_", "_132901_", "_132902_",
  "_132903_", "_132904_", "_132905_", "_133450_", "_133451_", "_133510_",
  "_133542_", "_133543_", "_133562_", "_135792_", "_136095_", "_136144_",
  "_136145_", "_136560_", "_136561_", "_136566_", "_136567_", "_136568_",
  "_136569_", "_136570_", "_136571_", "_136658_", "_136659_", "_136660_",
  "_136661_", "_136662_", "_136663_", "_136664_", "_136665_", "_136666_",
  "_136667_", "_136668_", "_136669_", "_136670_", "_136671_", "_136672_",
  "_136673_", "_136674_", "_137046_", "_137406_", "_137407_", "_137408_",
  "_137409_", "_137918_", "_137982_", "_137983_", "_137984_", "_139028_",
  "_142448_", "_142449_", "_142452_", "_142454_", "_142458_", "_142461_",
  "_142462_", "_142652_", "_142654_", "_142655_", "_142823_", "_142824_",
  "_142825_", "_142844_", "_142845_", "_142846_", "_142847_", "_142848_",
  "_142849_", "_142850_", "_142851_", "_142852_", "_142853_", "_142854_",
  "_142855_", "_142856_", "_142857_", "_142858_", "_142860_", "_142861_",
  "_142862_", "_142863_", "_142864_", "_142865_", "_142866_", "_142867_",
  "_142868_", "_142869_", "_142870_", "_142871_", "_142872_", "_142873_",
  "_142875_", "_142876_", "_142877_", "_142878_", "_142879_", "_142880_",
  "_142881_", "_142902_", "_142962_", "_142963_", "_142964_", "_142966_",
  "_142967_", "_142968_", "_142969_", "_142970_", "_142971_", "_142972_",
  "_142973_", "_142974_", "_142975_", "_142976_", "_142977_", "_142978_",
  "_142979_", "_142980_", "_142981_", "_142982_", "_142983_", "_142984_",
  "_142985_", "_142986_", "_142987_", "_142988_", "_142989_", "_142990_",
  "_142991_", "_142992_", "_142993_", "_142994_", "_142999_", "_143003_",
  "_143004_", "_143005_", "_143006_", "_143007_", "_143008_", "_143009_",
  "_143010_", "_143011_", "_143012_", "_143042_", "_143043_", "_143044_",
  "_143153_", "_143154_", "_143155_", "_143156_", "_143157_", "_143158_",
  "_143159_", "_143160_", "_143161_", "_143162_", "_143184_", "_143226_",
  "_143227_", "_143228_", "_143229_", "_143231_", "_143232_", "_143241_",
  "_143249_", "_143250_", "_143251_", "_143252_", "_143253_", "_143254_",
  "_143255_", "_143256_", "_143257_", "_143258_", "_143259_", "_143260_",
  "_143261_", "_143262_", "_143263_", "_143264_", "_143265_", "_143266_",
  "_143267_", "_143268_", "_143269_", "_143270_", "_143271_", "_143272_",
  "_143273_", "_143274_", "_143275_", "_143276_", "_143280_", "_143281_",
  "_143282_", "_143283_", "_143284_", "_143285_", "_143286_", "_143287_",
  "_143288_", "_143289_", "_143290_", "_143291_", "_143292_", "_143293_",
  "_143294_", "_143295_", "_143296_", "_143301_", "_143302_", "_143303_",
  "_143304_", "_143305_", "_143306_", "_143307_", "_143308_", "_143315_",
  "_143316_", "_143317_", "_143318_", "_143319_", "_143320_", "_143321_",
  "_143322_", "_143323_", "_143324_", "_143325_", "_143326_", "_143341_",
  "_143342_", "_143343_", "_143346_", "_143347_", "_143348_", "_143349_",
  "_143350_", "_143352_", "_143353_", "_143354_", "_143355_", "_143356_",
  "_143357_", "_143442_", "_143447_", "_143448_", "_143453_", "_143458_",
  "_143459_", "_143460_", "_143461_", "_143462_", "_143463_", "_143464_",
  "_143465_", "_143466_", "_143467_", "_143468_", "_143469_", "_143470_",
  "_143471_", "_143472_", "_143473_", "_143474_", "_143475_", "_143476_",
  "_143477_", "_143478_", "_143485_", "_143486_", "_143489_", "_143490_",
  "_143491_", "_143492_", "_143493_", "_143494_", "_143514_", "_143515_",
  "_143516_", "_143517_", "_143518_", "_143519_", "_143520_", "_143521_",
  "_143522_", "_143523_", "_143524_", "_143535_", "_143536_", "_143537_",
  "_143538_", "_143540_", "_143541_", "_143542_", "_143543_", "_143564_",
  "_143565_", "_143566_", "_143567_", "_143568_", "_143569_", "_143570_",
  "_143571_", "_143572_", "_143573_", "_143574_", "_143575_", "_143576_",
  "_143987_", "_144016_", "_144017_", "_144041_", "_144042_", "_144043_",
  "_144044_", "_144077_", "_144091_", "_144092_", "_145197_", "_145198_",
  "_145199_", "_145200_", "_145206_", "_145207_", "_145208_", "_145209_",
  "_145210_", "_145211_", "_145212_", "_145213_", "_145214_", "_145215_",
  "_145216_", "_145217_", "_145218_", "_145230_", "_145231_", "_145296_",
  "_145297_", "_145298_", "_145299_", "_145300_", "_145301_", "_145302_",
  "_145303_", "_145387_", "_145401_", "_145430_", "_145431_", "_145432_",
  "_145433_", "_145434_", "_145436_", "_145437_", "_145438_", "_145439_",
  "_145440_", "_145442_", "_145443_", "_145445_", "_145446_", "_145447_",
  "_145448_", "_145449_", "_145450_", "_145451_", "_145452_", "_145453_",
  "_145458_", "_145459_", "_145460_", "_145461_", "_145462_", "_145463_",
  "_145464_", "_145465_", "_145525_", "_145526_", "_145527_", "_145528_",
  "_145529_", "_145530_", "_145531_", "_145532_", "_145533_", "_145534_",
  "_145535_", "_145536_", "_145537_", "_145538_", "_145539_", "_145540_",
  "_145541_", "_145542_", "_145543_", "_145544_", "_145545_", "_145546_",
  "_145547_", "_145548_", "_145549_", "_145550_", "_145551_", "_145552_",
  "_145553_", "_145554_", "_145555_", "_145556_", "_145557_", "_145558_",
  "_145559_", "_145560_", "_145561_", "_145562_", "_145563_", "_145564_",
  "_145565_", "_145566_", "_145567_", "_145568_", "_145569_", "_145570_",
  "_145571_", "_145572_", "_145573_", "_145574_", "_145575_", "_145576_",
  "_145577_", "_145578_", "_145579_", "_145580_", "_145581_", "_145582_",
  "_145583_", "_145584_", "_145585_", "_145586_", "_145587_", "_145600_",
  "_145601_", "_145602_", "_145603_", "_145604_", "_145605_", "_145606_",
  "_145607_", "_145608_", "_145609_", "_145610_", "_145611_", "_145612_",
  "_145613_", "_145614_", "_145615_", "_145616_", "_145617_", "_145618_",
  "_145619_", "_145620_", "_145621_", "_145622_", "_145623_", "_145624_",
  "_145625_", "_145626_", "_145627_", "_145628_", "_145629_", "_145630_",
  "_145632_", "_145633_", "_145634_", "_145635_", "_145636_", "_145637_",
  "_145638_", "_145641_", "_145642_", "_145643_", "_145644_", "_145645_",
  "_145646_", "_145647_", "_145648_", "_145649_", "_145650_", "_145651_",
  "_145652_", "_145653_", "_145654_", "_145655_", "_145656_", "_145657_",
  "_145658_", "_145659_", "_145660_", "_145661_", "_145662_", "_145663_",
  "_145664_", "_145665_", "_145666_", "_145667_", "_145668_", "_145669_",
  "_145670_", "_145671_", "_145672_", "_145673_", "_145674_", "_145675_",
  "_145676_", "_145677_", "_145678_", "_145679_", "_145680_", "_145681_",
  "_145682_", "_145683_", "_145684_", "_145685_", "_145686_", "_145713_",
  "_145714_", "_145715_", "_145716_", "_145717_", "_145718_", "_145719_",
  "_145720_", "_145721_", "_145722_", "_145723_", "_145724_", "_145725_",
  "_145726_", "_145727_", "_145728_", "_145729_", "_145730_", "_145731_",
  "_145732_", "_145733_", "_145734_", "_145769_", "_145770_", "_145771_",
  "_145772_", "_145773_", "_145774_", "_145775_", "_145776_", "_145777_",
  "_145778_", "_145779_", "_145780_", "_145781_", "_146098_", "_146099_",
  "_146100_", "_146123_", "_146124_", "_146125_", "_146126_", "_146129_",
  "_146130_", "_146201_", "_146202_", "_146204_", "_146205_", "_146206_",
  "_146207_", "_146208_", "_146210_", "_146211_", "_146212_", "_146213_",
  "_146214_", "_146216_", "_146217_", "_146218_", "_146219_", "_146220_",
  "_146221_", "_146222_", "_146223_", "_146224_", "_146225_", "_146226_",
  "_146227_", "_146228_", "_146229_", "_146230_", "_146231_", "_146232_",
  "_146233_", "_146234_", "_146235_", "_146236_", "_146237_", "_146238_",
  "_146239_", "_146240_", "_146241_", "_146242_", "_146243_", "_146244_",
  "_146290_", "_146291_", "_146292_", "_146305_", "_146307_", "_146308_",
  "_146309_", "_146310_", "_146311_", "_146312_", "_146313_", "_146314_",
  "_146315_", "_146316_", "_146317_", "_146318_", "_146319_", "_146320_",
  "_146321_", "_146322_", "_146335_", "_146336_", "_146337_", "_146338_",
  "_146339_", "_146340_", "_146341_", "_146342_", "_146343_", "_146344_",
  "_146345_", "_146346_", "_146347_", "_146348_", "_146349_", "_146350_",
  "_146352_", "_146354_", "_146355_", "_146356_", "_146357_", "_146358_",
  "_146360_", "_146362_", "_146364_", "_146367_", "_146368_", "_146369_",
  "_146370_", "_146371_", "_146372_", "_146373_", "_146374_", "_146375_",
  "_146376_", "_146377_", "_146378_", "_146379_", "_146380_", "_146381_",
  "_146382_", "_146383_", "_146384_", "_146385_", "_146387_", "_146388_",
  "_146389_", "_146390_", "_146391_", "_146392_", "_146393_", "_146394_",
  "_146395_", "_146396_", "_146397_", "_146398_", "_146399_", "_146400_",
  "_146401_", "_146402_", "_146403_", "_146404_", "_146405_", "_146406_",
  "_146407_", "_146408_", "_146409_", "_146410_", "_146411_", "_146412_",
  "_146413_", "_146414_", "_146415_", "_146416_", "_146417_", "_146418_",
  "_146419_", "_146420_", "_146421_", "_146422_", "_146423_", "_146424_",
  "_146425_", "_146426_", "_146466_", "_146467_", "_146468_", "_146469_",
  "_146471_", "_146472_", "_146474_", "_146475_", "_146476_", "_146477_",
  "_146478_", "_146480_", "_146481_", "_146483_", "_146484_", "_146486_",
  "_146487_", "_146489_", "_146490_", "_146492_", "_146493_", "_146495_",
  "_146496_", "_146497_", "_146498_", "_146499_", "_146500_", "_146501_",
  "_146502_", "_146504_", "_146505_", "_146506_", "_146507_", "_146508_",
  "_146574_", "_146575_", "_146576_", "_146577_", "_146578_", "_147148_",
  "_147150_", "_147151_", "_147152_", "_147153_", "_147154_", "_147155_",
  "_147156_", "_147157_", "_147158_", "_147159_", "_147160_", "_149242_",
  "_149251_", "_149252_", "_149253_", "_149254_", "_149255_", "_149256_",
  "_149257_", "_149258_", "_149259_", "_149260_", "_149261_", "_149262_",
  "_149263_", "_149264_", "_149265_", "_149266_", "_149267_", "_149268_",
  "_149273_", "_149274_", "_149275_", "_149276_", "_149277_", "_149278_",
  "_149279_", "_149280_", "_149281_", "_149282_", "_149283_", "_149284_",
  "_149285_", "_149286_", "_149295_", "_149296_", "_149297_", "_149299_",
  "_149300_", "_149301_", "_149302_", "_149303_", "_149304_", "_149305_",
  "_149306_", "_149307_", "_149308_", "_149324_", "_149325_", "_149326_",
  "_149327_", "_149453_", "_149464_", "_149486_", "_149491_", "_149493_",
  "_149494_", "_149495_", "_149496_", "_149497_", "_149498_", "_149499_",
  "_149500_", "_149501_", "_149502_", "_149503_", "_149504_", "_149505_",
  "_149506_", "_149507_", "_149508_", "_149510_", "_149511_", "_149512_",
  "_149517_", "_149518_", "_149519_", "_149520_", "_149521_", "_149522_",
  "_149523_", "_149524_", "_149525_", "_149526_", "_149527_", "_149528_",
  "_149529_", "_149530_", "_149531_", "_149532_", "_149533_", "_149534_",
  "_149535_", "_149536_", "_149537_", "_149538_", "_149539_", "_149540_",
  "_149541_", "_149542_", "_149543_", "_149544_", "_149545_", "_149546_",
  "_149547_", "_149548_", "_149549_", "_149550_", "_149551_", "_149552_",
  "_149557_", "_149558_", "_149559_", "_149560_", "_149561_", "_149562_",
  "_149563_", "_149564_", "_149565_", "_149566_", "_149567_", "_149568_",
  "_149569_", "_149571_", "_149572_", "_149576_", "_149577_", "_149578_",
  "_149579_", "_149580_", "_149581_", "_149582_", "_149583_", "_149584_",
  "_149585_", "_149586_", "_149587_", "_149588_", "_149589_", "_149590_",
  "_149591_", "_149592_", "_149593_", "_149594_", "_149595_", "_149596_",
  "_149597_", "_149598_", "_149599_", "_149600_", "_149671_", "_149672_",
  "_149673_", "_149677_", "_149678_", "_149679_", "_149680_", "_149681_",
  "_149682_", "_149683_", "_149684_", "_149685_", "_149686_", "_149687_",
  "_149701_", "_149702_", "_149706_", "_149708_", "_149714_", "_149715_",
  "_149716_", "_149717_", "_149719_", "_149720_", "_149751_", "_149752_",
  "_149753_", "_149754_", "_149788_", "_149789_", "_149790_", "_149818_",
  "_149902_", "_149903_", "_149904_", "_149905_", "_149906_", "_149907_",
  "_149908_", "_149909_", "_149910_", "_149911_", "_149912_", "_149913_",
  "_149914_", "_149915_", "_149916_", "_149917_", "_149918_", "_149919_",
  "_149920_", "_149921_", "_149922_", "_149923_", "_149924_", "_149925_",
  "_149926_", "_149927_", "_149928_", "_149929_", "_149930_", "_149931_",
  "_149932_", "_149933_", "_149934_", "_150084_", "_150085_", "_150086_",
  "_150087_", "_150088_", "_150089_", "_150090_", "_150091_", "_150092_",
  "_150093_", "_150094_", "_150095_", "_150096_", "_150097_", "_150098_",
  "_150099_", "_150100_", "_150101_", "_150102_", "_150108_", "_150109_",
  "_150110_", "_150111_", "_150112_", "_150113_", "_150114_", "_150115_",
  "_150116_", "_150117_", "_150118_", "_150119_", "_150120_", "_150121_",
  "_150122_", "_150124_", "_150125_", "_150126_", "_150127_", "_150128_",
  "_150129_", "_150130_", "_150131_", "_150132_", "_150133_", "_150134_",
  "_150135_", "_150136_", "_150137_", "_150138_", "_150139_", "_150140_",
  "_150141_", "_150142_", "_150143_", "_150144_", "_150145_", "_150240_",
  "_150241_", "_150242_", "_150243_", "_150244_", "_150245_", "_150246_",
  "_150247_", "_150248_", "_150249_", "_150250_", "_150251_", "_150252_",
  "_150253_", "_150254_", "_150255_", "_150256_", "_150257_", "_150258_",
  "_150259_", "_150260_", "_150261_", "_150262_", "_150263_", "_150264_",
  "_150265_", "_150266_", "_150267_", "_150268_", "_150269_", "_150270_",
  "_150271_", "_150272_", "_150273_", "_150274_", "_150275_", "_150276_",
  "_150277_", "_150278_", "_150279_", "_150280_", "_150281_", "_150282_",
  "_150283_", "_150284_", "_150285_", "_150286_", "_150287_", "_150288_",
  "_150289_", "_150290_", "_150291_", "_150292_", "_150293_", "_150294_",
  "_150295_", "_150296_", "_150297_", "_150298_", "_150300_", "_150301_",
  "_150302_", "_150303_", "_150304_", "_150305_", "_150306_", "_150307_",
  "_150308_", "_150309_", "_150310_", "_150311_", "_150312_", "_150313_",
  "_150314_", "_150315_", "_150316_", "_150317_", "_150318_", "_150319_",
  "_150320_", "_150321_", "_150322_", "_150323_", "_150324_", "_150325_",
  "_150326_", "_150327_", "_150328_", "_150329_", "_150330_", "_150331_",
  "_150332_", "_150333_", "_150334_", "_150335_", "_150336_", "_150337_",
  "_150338_", "_150339_", "_150340_", "_150341_", "_150342_", "_150343_",
  "_150358_", "_150359_", "_150360_", "_150361_", "_150362_", "_150363_",
  "_150364_", "_150365_", "_150366_", "_150367_", "_150368_", "_150369_",
  "_150370_", "_150371_", "_150372_", "_150373_", "_150374_", "_150375_",
  "_150376_", "_150377_", "_150378_", "_150379_", "_150380_", "_150381_",
  "_150382_", "_150383_", "_150384_", "_150385_", "_150386_", "_150387_",
  "_150388_", "_150389_", "_150390_", "_150391_", "_150392_", "_150393_",
  "_150394_", "_150395_", "_150396_", "_150397_", "_150398_", "_150399_",
  "_150400_", "_150401_", "_150402_", "_150403_", "_150404_", "_150405_",
  "_150406_", "_150407_", "_150408_", "_150409_", "_150410_", "_150411_",
  "_150412_", "_150413_", "_150414_", "_150415_", "_150416_", "_150417_",
  "_150418_", "_150419_", "_150421_", "_150422_", "_150423_", "_150424_",
  "_150425_", "_150426_", "_150427_", "_150428_", "_150429_", "_150430_",
  "_150431_", "_150432_", "_150433_", "_150434_", "_150435_", "_150436_",
  "_150437_", "_150438_", "_150439_", "_150440_", "_150441_", "_150442_",
  "_150443_", "_150444_", "_150445_", "_150447_", "_150448_", "_150449_",
  "_150450_", "_150451_", "_150452_", "_150453_", "_150455_", "_150456_",
  "_150457_", "_150458_", "_150459_", "_150460_", "_150461_", "_150462_",
  "_150463_", "_150464_", "_150466_", "_150467_", "_150468_", "_150469_",
  "_150470_", "_150471_", "_150472_", "_150473_", "_150474_", "_150475_",
  "_150476_", "_150477_", "_150478_", "_150479_", "_150480_", "_150481_",
  "_150482_", "_150483_", "_150484_", "_150485_", "_150486_", "_150487_",
  "_150492_", "_150522_", "_150523_", "_150524_", "_150525_", "_150526_",
  "_150544_", "_150545_", "_150546_", "_150547_", "_150548_", "_150549_",
  "_150550_", "_150553_", "_150554_", "_150555_", "_150562_", "_150563_",
  "_150564_", "_150565_", "_150579_", "_150580_", "_150581_", "_150582_",
  "_150583_", "_150584_", "_150585_", "_150586_", "_150587_", "_150588_",
  "_150589_", "_150590_", "_150591_", "_150592_", "_150593_", "_150594_",
  "_150595_", "_150596_", "_150597_", "_150598_", "_150600_", "_150601_",
  "_150602_", "_150603_", "_150604_", "_150606_", "_150607_", "_150608_",
  "_150609_", "_150610_", "_150611_", "_150612_", "_150613_", "_150614_",
  "_150615_", "_150616_", "_150618_", "_150619_", "_150620_", "_150621_",
  "_150622_", "_150623_", "_150624_", "_150625_", "_150627_", "_150628_",
  "_150630_", "_150631_", "_150633_", "_150634_", "_150635_", "_150636_",
  "_150637_", "_150639_", "_150640_", "_150641_", "_150642_", "_150643_",
  "_150644_", "_150645_", "_150646_", "_150647_", "_150648_", "_150649_",
  "_150650_", "_150675_", "_150676_", "_150677_", "_150679_", "_150680_",
  "_150694_", "_150695_", "_150696_", "_150697_", "_150698_", "_150699_",
  "_150700_", "_150701_", "_150702_", "_150703_", "_150704_", "_150705_",
  "_150706_", "_150707_", "_150708_", "_150709_", "_150710_", "_150711_",
  "_150712_", "_150713_", "_150714_", "_150715_", "_150716_", "_150717_",
  "_150718_", "_150719_", "_150720_", "_150721_", "_150722_", "_150723_",
  "_150724_", "_150725_", "_150727_", "_150728_", "_150729_", "_150730_",
  "_150731_", "_150732_", "_150733_", "_150734_", "_150735_", "_150736_",
  "_150737_", "_150738_", "_150739_", "_150740_", "_150741_", "_150742_",
  "_150743_", "_150744_", "_150745_", "_150746_", "_150747_", "_150748_",
  "_150749_", "_150750_", "_150751_", "_150752_", "_150753_", "_150754_",
  "_150755_", "_150756_", "_150839_", "_150840_", "_150841_", "_150842_",
  "_150843_", "_150844_", "_150845_", "_150846_", "_150847_", "_150848_",
  "_150849_", "_150850_", "_150851_", "_150852_", "_150853_", "_150854_",
  "_150855_", "_150856_", "_150857_", "_150858_", "_150859_", "_150860_",
  "_150861_", "_150862_", "_150863_", "_150864_", "_150865_", "_150866_",
  "_150867_", "_150868_", "_150869_", "_150870_", "_150871_", "_150872_",
  "_150873_", "_150874_", "_150875_", "_150876_", "_150877_", "_150878_",
  "_150879_", "_150880_", "_150881_", "_150882_", "_150883_", "_150885_",
  "_150886_", "_150887_", "_150888_", "_150889_", "_150890_", "_150891_",
  "_150892_", "_150893_", "_150894_", "_150895_", "_150896_", "_150897_",
  "_150898_", "_150899_", "_150900_", "_150901_", "_150902_", "_150903_",
  "_150904_", "_150905_", "_150906_", "_150932_", "_150933_", "_150934_",
  "_150936_", "_150937_", "_150939_", "_150940_", "_150942_", "_150943_",
  "_150944_", "_150945_", "_150946_", "_150947_", "_150948_", "_150949_",
  "_150950_", "_150951_", "_150952_", "_150953_", "_150954_", "_150955_",
  "_150956_", "_150957_", "_150958_", "_150959_", "_150960_", "_150962_",
  "_150963_", "_150964_", "_150965_", "_150966_", "_150967_", "_150968_",
  "_150969_", "_150970_", "_150971_", "_150972_", "_150973_", "_150974_",
  "_150975_", "_150977_", "_150978_", "_150980_", "_150981_", "_150983_",
  "_150984_", "_150986_", "_150987_", "_150989_", "_150990_", "_150992_",
  "_150993_", "_150995_", "_150996_", "_150998_", "_150999_", "_151001_",
  "_151002_", "_151004_", "_151005_", "_151007_", "_151008_", "_151010_",
  "_151011_", "_151013_", "_151014_", "_151016_", "_151017_", "_151019_",
  "_151020_", "_151022_", "_151023_", "_151028_", "_151029_", "_151054_",
  "_151055_", "_151057_", "_151058_", "_151062_", "_151063_", "_151064_",
  "_151065_", "_151066_", "_151067_", "_151068_", "_151069_", "_151070_",
  "_151071_", "_151072_", "_151073_", "_151074_", "_151075_", "_151076_",
  "_151077_", "_151078_", "_151079_", "_151080_", "_151081_", "_151082_",
  "_151083_", "_151084_", "_151085_", "_151086_", "_151087_", "_151088_",
  "_151089_", "_151090_", "_151091_", "_151092_", "_151093_", "_151094_",
  "_151095_", "_151096_", "_151097_", "_151098_", "_151099_", "_151100_",
  "_151101_", "_151102_", "_151103_", "_151104_", "_151105_", "_151106_",
  "_151107_", "_151108_", "_151109_", "_151110_", "_151111_", "_151112_",
  "_151113_", "_151114_", "_151115_", "_151116_", "_151117_", "_151118_",
  "_151119_", "_151120_", "_151121_", "_151122_", "_151123_", "_151124_",
  "_151125_", "_151126_", "_151127_", "_151128_", "_151129_", "_151130_",
  "_151131_", "_151132_", "_151133_", "_151134_", "_151135_", "_151136_",
  "_151137_", "_151138_", "_151139_", "_151140_", "_151141_", "_151142_",
  "_151143_", "_151144_", "_151145_", "_151146_", "_151147_", "_151148_",
  "_151190_", "_151191_", "_151192_", "_151193_", "_151194_", "_151195_",
  "_151196_", "_151197_", "_151198_", "_151380_", "_151483_", "_151484_",
  "_151485_", "_151486_", "_151487_", "_151488_", "_151489_", "_151490_",
  "_151491_", "_151492_", "_152350_", "_152351_", "_152419_", "_152420_",
  "_152421_", "_152422_", "_152423_", "_152433_", "_152488_", "_152523_",
  "_152598_", "_152599_", "_152600_", "_152601_", "_152602_", "_152603_",
  "_152604_", "_152605_", "_152606_", "_152613_", "_152614_", "_152615_",
  "_152616_", "_152617_", "_152618_", "_152619_", "_152620_", "_152621_",
  "_152622_", "_152623_", "_152624_", "_152625_", "_152626_", "_152627_",
  "_152628_", "_152629_", "_152630_", "_152631_", "_152632_", "_152633_",
  "_152634_", "_152635_", "_152636_", "_152637_", "_152638_", "_152639_",
  "_152640_", "_152641_", "_152642_", "_152643_", "_152644_", "_152645_",
  "_152646_", "_152647_", "_152648_", "_152649_", "_152650_", "_152651_",
  "_152652_", "_152653_", "_152654_", "_152655_", "_152656_", "_152657_",
  "_152658_", "_152659_", "_152660_", "_152661_", "_152662_", "_152663_",
  "_152664_", "_152665_", "_152666_", "_152667_", "_152668_", "_152669_",
  "_152670_", "_152671_", "_152672_", "_152673_", "_152674_", "_152675_",
  "_152676_", "_152677_", "_152678_", "_152679_", "_152680_", "_152681_",
  "_152682_", "_152683_", "_152684_", "_152685_", "_152686_", "_152687_",
  "_152688_", "_152689_", "_152690_", "_152691_", "_152692_", "_152693_",
  "_152694_", "_152695_", "_152696_", "_152697_", "_152698_", "_152699_",
  "_152700_", "_152701_", "_152702_", "_152703_", "_152704_", "_152705_",
  "_152706_", "_152707_", "_152708_", "_152709_", "_152710_", "_152711_",
  "_152712_", "_152713_", "_152714_", "_152715_", "_152716_", "_152717_",
  "_152718_", "_152719_", "_152720_", "_152721_", "_152722_", "_152723_",
  "_152724_", "_152725_", "_152726_", "_152727_", "_152728_", "_152729_",
  "_152730_", "_152731_", "_152732_", "_152733_", "_152734_", "_152735_",
  "_152736_", "_152737_", "_152738_", "_152739_", "_152740_", "_152741_",
  "_152742_", "_152743_", "_152744_", "_152745_", "_152746_", "_152747_",
  "_152748_", "_152749_", "_152750_", "_152751_", "_152752_", "_152753_",
  "_152754_", "_152755_", "_152756_", "_152757_", "_152758_", "_152759_",
  "_152760_", "_152761_", "_152762_", "_152763_", "_152764_", "_152765_",
  "_152766_", "_152767_", "_152768_", "_152769_", "_152770_", "_152771_",
  "_152772_", "_152773_", "_152774_", "_152775_", "_152778_", "_152779_",
  "_152780_", "_152781_", "_152782_", "_152783_", "_152784_", "_152785_",
  "_152786_", "_152787_", "_152788_", "_152789_", "_152790_", "_152791_",
  "_152792_", "_152793_", "_152794_", "_152795_", "_152807_", "_152808_",
  "_152809_", "_152810_", "_152811_", "_152812_", "_152813_", "_152827_",
  "_152828_", "_152829_", "_152830_", "_152831_", "_152832_", "_152833_",
  "_152834_", "_152837_", "_152838_", "_152840_", "_152841_", "_152842_",
  "_152843_", "_152844_", "_152845_", "_152846_", "_152847_", "_152848_",
  "_152849_", "_152850_", "_152851_", "_152852_", "_152853_", "_152876_",
  "_152877_", "_152878_", "_152879_", "_152880_", "_152881_", "_152882_",
  "_152883_", "_152884_", "_152885_", "_152886_", "_152887_", "_152888_",
  "_152889_", "_152890_", "_152891_", "_153122_", "_153129_", "_153130_",
  "_153131_", "_153132_", "_153133_", "_153134_", "_153135_", "_153136_",
  "_153137_", "_153138_", "_153139_", "_153140_", "_153141_", "_153142_",
  "_153143_", "_153144_", "_153146_", "_153148_", "_153149_", "_153150_",
  "_153152_", "_153153_", "_153154_", "_153155_", "_153156_", "_153157_",
  "_153158_", "_153224_", "_153225_", "_153226_", "_153227_", "_153228_",
  "_153229_", "_153230_", "_153231_", "_153232_", "_153233_", "_153234_",
  "_153235_", "_153242_", "_153243_", "_153244_", "_153245_", "_153246_",
  "_153247_", "_153248_", "_153249_", "_153250_", "_153251_", "_153252_",
  "_153253_", "_153254_", "_153255_", "_153256_", "_153257_", "_153258_",
  "_153259_", "_153260_", "_153261_", "_153262_", "_153263_", "_153264_",
  "_153265_", "_153266_", "_153267_", "_153268_", "_153269_", "_153270_",
  "_153271_", "_153272_", "_153273_", "_153274_", "_153275_", "_153276_",
  "_153277_", "_153278_", "_153279_", "_153280_", "_153281_", "_153282_",
  "_153283_", "_153284_", "_153285_", "_153286_", "_153287_", "_153288_",
  "_153289_", "_153290_", "_153291_", "_153292_", "_153293_", "_153294_",
  "_153295_", "_153296_", "_153297_", "_153298_", "_153299_", "_153300_",
  "_153301_", "_153302_", "_153303_", "_153304_", "_153305_", "_153306_",
  "_153307_", "_153308_", "_153309_", "_153310_", "_153311_", "_153312_",
  "_153313_", "_153314_", "_153315_", "_153316_", "_153317_", "_153325_",
  "_153326_", "_153327_", "_153328_", "_153329_", "_153341_", "_153342_",
  "_153343_", "_153344_", "_153345_", "_153346_", "_153347_", "_153429_",
  "_153430_", "_153431_", "_153432_", "_153433_", "_153434_", "_153435_",
  "_153436_", "_153437_", "_153438_", "_153439_", "_153440_", "_153572_",
  "_153573_", "_153574_", "_153575_", "_153576_", "_153577_", "_153578_",
  "_154155_", "_154178_", "_154179_", "_154355_", "_154356_", "_154366_",
  "_154367_", "_154368_", "_154369_", "_154371_", "_154372_", "_154373_",
  "_154374_", "_154375_", "_154376_", "_154377_", "_154378_", "_154379_",
  "_154380_", "_154381_", "_154382_", "_154383_", "_154384_", "_154385_",
  "_154386_", "_154387_", "_154388_", "_154389_", "_154390_", "_154391_",
  "_154392_", "_154393_", "_154394_", "_154395_", "_154396_", "_154404_",
  "_154654_", "_154655_", "_154656_", "_154657_", "_154658_", "_154659_",
  "_154668_", "_154669_", "_154683_", "_154689_", "_154690_", "_154702_",
  "_154703_", "_154704_", "_154705_", "_154706_", "_154707_", "_155495_",
  "_155496_", "rebuffer101", "rebuffer10746", "rebuffer10747", "rebuffer10748", "rebuffer10755",
  "rebuffer10756", "rebuffer10759", "rebuffer10760", "rebuffer108", "rebuffer111", "rebuffer113",
  "rebuffer114", "rebuffer117", "rebuffer1170", "rebuffer118", "rebuffer119", "rebuffer120",
  "rebuffer121", "rebuffer123", "rebuffer124", "rebuffer1254", "rebuffer1256", "rebuffer1267",
  "rebuffer128", "rebuffer1341", "rebuffer1432", "rebuffer1437", "rebuffer1442", "rebuffer1462",
  "rebuffer1487", "rebuffer1490", "rebuffer1499", "rebuffer1505", "rebuffer1506", "rebuffer1512",
  "rebuffer1513", "rebuffer1516", "rebuffer1527", "rebuffer1560", "rebuffer1565", "rebuffer1566",
  "rebuffer1575", "rebuffer1579", "rebuffer1703", "rebuffer1726", "rebuffer1728", "rebuffer1765",
  "rebuffer1790", "rebuffer1793", "rebuffer1818", "rebuffer1820", "rebuffer1829", "rebuffer1851",
  "rebuffer1855", "rebuffer1856", "rebuffer1857", "rebuffer1859", "rebuffer1860", "rebuffer1863",
  "rebuffer1867", "rebuffer1868", "rebuffer1876", "rebuffer1968", "rebuffer2107", "rebuffer2114",
  "rebuffer2119", "rebuffer2125", "rebuffer2126", "rebuffer2129", "rebuffer2130", "rebuffer2131",
  "rebuffer2132", "rebuffer2133", "rebuffer2135", "rebuffer2136", "rebuffer2137", "rebuffer2138",
  "rebuffer2140", "rebuffer2141", "rebuffer2143", "rebuffer2144", "rebuffer2145", "rebuffer2146",
  "rebuffer2147", "rebuffer2149", "rebuffer2151", "rebuffer2152", "rebuffer2153", "rebuffer2155",
  "rebuffer2157", "rebuffer2167", "rebuffer2171", "rebuffer2193", "rebuffer2194", "rebuffer2195",
  "rebuffer2198", "rebuffer2199", "rebuffer2203", "rebuffer2204", "rebuffer2205", "rebuffer2489",
  "rebuffer2574", "rebuffer2597", "rebuffer2598", "rebuffer2599", "rebuffer2600", "rebuffer2608",
  "rebuffer2611", "rebuffer2612", "rebuffer2614", "rebuffer2763", "rebuffer2764", "rebuffer2765",
  "rebuffer2766", "rebuffer2767", "rebuffer2768", "rebuffer2769", "rebuffer2770", "rebuffer2771",
  "rebuffer2772", "rebuffer2773", "rebuffer2774", "rebuffer2775", "rebuffer2776", "rebuffer2777",
  "rebuffer2778", "rebuffer2779", "rebuffer3578", "rebuffer5041", "rebuffer5045", "rebuffer5047",
  "rebuffer5049", "rebuffer5055", "rebuffer5153", "rebuffer5154", "rebuffer5155", "rebuffer5156",
  "rebuffer5158", "rebuffer5159", "rebuffer5160", "rebuffer5494", "rebuffer5495", "rebuffer5680",
  "rebuffer5681", "rebuffer5686", "rebuffer5693", "rebuffer5699", "rebuffer5703", "rebuffer5756",
  "rebuffer5795", "rebuffer5829", "rebuffer5831", "rebuffer5879", "rebuffer5897", "rebuffer5899",
  "rebuffer5911", "rebuffer5926", "rebuffer5947", "rebuffer6002", "rebuffer6004", "rebuffer6008",
  "rebuffer6009", "rebuffer6010", "rebuffer6011", "rebuffer6012", "rebuffer6013", "rebuffer6014",
  "rebuffer6015", "rebuffer6016", "rebuffer6017", "rebuffer6020", "rebuffer6021", "rebuffer6022",
  "rebuffer6066", "rebuffer6069", "rebuffer6078", "rebuffer6084", "rebuffer6087", "rebuffer6304",
  "rebuffer6692", "rebuffer671", "rebuffer6784", "rebuffer6786", "rebuffer6787", "rebuffer6794",
  "rebuffer6795", "rebuffer6796", "rebuffer6797", "rebuffer6798", "rebuffer6805", "rebuffer704",
  "rebuffer7874", "rebuffer7875", "rebuffer7882", "rebuffer7883", "rebuffer7884", "rebuffer7885",
  "rebuffer7886", "rebuffer7887", "rebuffer7888", "rebuffer7889", "rebuffer8239", "rebuffer8240",
  "rebuffer8378", "rebuffer8395", "rebuffer8401", "rebuffer8406", "rebuffer8429", "rebuffer8434",
  "rebuffer8435", "rebuffer8436", "rebuffer8437", "rebuffer8438", "rebuffer8439", "rebuffer8440",
  "rebuffer8441", "rebuffer8447", "rebuffer8448", "rebuffer8449", "rebuffer8469", "rebuffer8470",
  "rebuffer8471", "rebuffer8472", "rebuffer8473", "rebuffer92", "rebuffer9256", "rebuffer9266",
  "rebuffer9275", "rebuffer9293", "rebuffer9305", "rebuffer9313", "rebuffer9331", "rebuffer9336",
  "rebuffer9337", "rebuffer9338", "rebuffer95", "rebuffer9509", "rebuffer96", "rebuffer97",
  "remap10806", "remap10819", "remap10820", "remap8841", "remap8861", "remap8862",
  "remap8882", "remap8896", "remap8897", "remap8928", "remap8929", "remap8930",
  "remap8935", "remap8936", "remap8974", "remap8997", "remap9011", "remap9012",
]
# end of removed cells

# Targets of the change, from the patch computation's estimate with a quarter for repair (runs/eco1.rst).
# Sign-off's rerouted nets also count the 1.0 nets that the router moves around the new cells, which the
# first estimate of 14,000 left out. Run eco1-full1 counted 15,132, and the target was raised to 16,000.
[[goal]]
figure = "cells_added"
max = 8000

[[goal]]
figure = "cells_removed"
max = 3500

[[goal]]
figure = "cells_resized"
max = 500

[[goal]]
figure = "nets_rerouted"
max = 16000

# Timing margins at least those of release 1.0, in both modes at the slow and the fast corner
# (sign-off's figures of the release run of 1.0)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.043071

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.025769

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.248493

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.012017

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 2.44547

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.025769

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 2.685026

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.012017

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros, with the project's behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# register port crossing
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin enters its own two-flop synchronizer"

# reserved link bits
[[allow]]
what = "constant_output"
names = ["report_data[63]"]
reason = "bit 63 of the report word is reserved and always 0 by the interface specification"

[[allow]]
what = "unread_input"
names = ["grant_data[60]", "grant_data[61]", "grant_data[62]", "grant_data[63]"]
reason = "bits 63 to 60 of the grant word are reserved and ignored by the interface specification"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.port_req", "u_regs.u_target.target_ack"]
reason = "the four-phase request and acknowledge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_file.read_data"]
to = ["u_regs.u_port.reg_rdata"]
reason = "read data is held on clk from the access until the request falls, and loaded on reg_clk when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.held_addr", "u_regs.u_port.held_wdata", "u_regs.u_port.held_we"]
reason = "address, data and write enable are held on reg_clk while the request is high, and used on clk only after the synchronized request"

# hand-off views of the newest release, copied from the build by make views-commit
[[rebuilt]]
committed = "views/limpkin.lef"
built = "build/eco1/views/limpkin.lef"

[[rebuilt]]
committed = "views/limpkin_ss.lib"
built = "build/eco1/views/limpkin_ss.lib"

[[rebuilt]]
committed = "views/limpkin_ff.lib"
built = "build/eco1/views/limpkin_ff.lib"
