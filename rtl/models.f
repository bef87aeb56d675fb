rtl/models/ICGx1_ASAP7_75t_R.v
rtl/models/fakeram_256x64.v
rtl/models/fakeram7_64x256.v
