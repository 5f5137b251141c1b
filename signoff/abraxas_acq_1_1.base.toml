include = "signoff/abraxas_acq.common.toml"
design = "build/eco/design.json"

[vars]
flow = "build/eco"

[files]
synth = "build/eco/synth/abraxas_acq.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the functional patch of release 1.1 removes these cells of the released cones of the lane buffers and the sequencer, whose endpoints take the new cones, and its ECO stage moves one repair buffer that it sizes up"
# The cells that the patch stage removes (its list, build/eco/patch_cells.txt), and one repair buffer
# that the ECO stage sized up and moved by one site, since the new cones took its net over the fanout
# limit. The cells added are new and change no start cell.
except = [
  "g_lane_buffer[0].u_lane_buffer._3915_",
  "g_lane_buffer[0].u_lane_buffer._3527_",
  "g_lane_buffer[0].u_lane_buffer._3534_",
  "g_lane_buffer[0].u_lane_buffer._3539_",
  "g_lane_buffer[0].u_lane_buffer._3544_",
  "g_lane_buffer[0].u_lane_buffer._3548_",
  "g_lane_buffer[0].u_lane_buffer._3550_",
  "g_lane_buffer[0].u_lane_buffer._3551_",
  "g_lane_buffer[0].u_lane_buffer._3553_",
  "g_lane_buffer[0].u_lane_buffer._3555_",
  "g_lane_buffer[0].u_lane_buffer._3557_",
  "g_lane_buffer[0].u_lane_buffer._3559_",
  "g_lane_buffer[0].u_lane_buffer._3560_",
  "g_lane_buffer[1].u_lane_buffer._3824_",
  "g_lane_buffer[1].u_lane_buffer._5560_",
  "g_lane_buffer[1].u_lane_buffer._4506_",
  "g_lane_buffer[1].u_lane_buffer._4508_",
  "g_lane_buffer[1].u_lane_buffer._4510_",
  "g_lane_buffer[1].u_lane_buffer._4512_",
  "g_lane_buffer[1].u_lane_buffer._4514_",
  "g_lane_buffer[1].u_lane_buffer._4517_",
  "g_lane_buffer[1].u_lane_buffer._4519_",
  "g_lane_buffer[1].u_lane_buffer._4521_",
  "g_lane_buffer[1].u_lane_buffer._4523_",
  "g_lane_buffer[1].u_lane_buffer._4524_",
  "g_lane_buffer[2].u_lane_buffer._4159_",
  "g_lane_buffer[2].u_lane_buffer._4502_",
  "g_lane_buffer[2].u_lane_buffer._4651_",
  "g_lane_buffer[2].u_lane_buffer._4653_",
  "g_lane_buffer[2].u_lane_buffer._4515_",
  "g_lane_buffer[2].u_lane_buffer._4519_",
  "g_lane_buffer[2].u_lane_buffer._4521_",
  "g_lane_buffer[2].u_lane_buffer._4522_",
  "g_lane_buffer[2].u_lane_buffer._4524_",
  "g_lane_buffer[2].u_lane_buffer._4526_",
  "g_lane_buffer[2].u_lane_buffer._4528_",
  "g_lane_buffer[2].u_lane_buffer._4530_",
  "g_lane_buffer[2].u_lane_buffer._4531_",
  "g_lane_buffer[3].u_lane_buffer._4152_",
  "g_lane_buffer[3].u_lane_buffer._3115_",
  "g_lane_buffer[3].u_lane_buffer._3122_",
  "g_lane_buffer[3].u_lane_buffer._3127_",
  "g_lane_buffer[3].u_lane_buffer._3132_",
  "g_lane_buffer[3].u_lane_buffer._3136_",
  "g_lane_buffer[3].u_lane_buffer._3138_",
  "g_lane_buffer[3].u_lane_buffer._3139_",
  "g_lane_buffer[3].u_lane_buffer._3141_",
  "g_lane_buffer[3].u_lane_buffer._3143_",
  "g_lane_buffer[3].u_lane_buffer._3145_",
  "g_lane_buffer[3].u_lane_buffer._3147_",
  "g_lane_buffer[3].u_lane_buffer._3148_",
  "u_sequencer._32483_",
  "u_sequencer._26504_",
  "u_sequencer._26356_",
  "u_sequencer._26488_",
  "u_sequencer._26490_",
  "u_sequencer._38646_",
  "u_sequencer._26493_",
  "u_sequencer._26495_",
  "u_sequencer._26497_",
  "u_sequencer._26499_",
  "u_sequencer._38647_",
  "u_sequencer._26502_",
  "load_slew27626",
  "u_sequencer._26486_",
  "u_sequencer._26503_",
  "g_lane_buffer[0].u_lane_buffer._3912_",
  "g_lane_buffer[0].u_lane_buffer._3526_",
  "g_lane_buffer[0].u_lane_buffer._3533_",
  "g_lane_buffer[0].u_lane_buffer._3538_",
  "g_lane_buffer[0].u_lane_buffer._3543_",
  "g_lane_buffer[0].u_lane_buffer._3547_",
  "g_lane_buffer[0].u_lane_buffer._3549_",
  "g_lane_buffer[0].u_lane_buffer._3148_",
  "rebuffer15153",
  "g_lane_buffer[0].u_lane_buffer._3552_",
  "g_lane_buffer[0].u_lane_buffer._3554_",
  "g_lane_buffer[0].u_lane_buffer._3556_",
  "g_lane_buffer[0].u_lane_buffer._3558_",
  "g_lane_buffer[0].u_lane_buffer._3523_",
  "g_lane_buffer[1].u_lane_buffer._3823_",
  "g_lane_buffer[1].u_lane_buffer._5559_",
  "g_lane_buffer[1].u_lane_buffer._4505_",
  "g_lane_buffer[1].u_lane_buffer._4507_",
  "g_lane_buffer[1].u_lane_buffer._4509_",
  "g_lane_buffer[1].u_lane_buffer._4511_",
  "g_lane_buffer[1].u_lane_buffer._4513_",
  "g_lane_buffer[1].u_lane_buffer._3300_",
  "g_lane_buffer[1].u_lane_buffer._4516_",
  "g_lane_buffer[1].u_lane_buffer._4515_",
  "g_lane_buffer[1].u_lane_buffer._4518_",
  "g_lane_buffer[1].u_lane_buffer._4520_",
  "g_lane_buffer[1].u_lane_buffer._4522_",
  "g_lane_buffer[2].u_lane_buffer._3504_",
  "g_lane_buffer[2].u_lane_buffer._4501_",
  "g_lane_buffer[2].u_lane_buffer._4650_",
  "g_lane_buffer[2].u_lane_buffer._4652_",
  "g_lane_buffer[2].u_lane_buffer._4514_",
  "g_lane_buffer[2].u_lane_buffer._4518_",
  "g_lane_buffer[2].u_lane_buffer._4520_",
  "g_lane_buffer[2].u_lane_buffer._4475_",
  "g_lane_buffer[2].u_lane_buffer._4523_",
  "g_lane_buffer[2].u_lane_buffer._4525_",
  "g_lane_buffer[2].u_lane_buffer._4527_",
  "g_lane_buffer[2].u_lane_buffer._4529_",
  "rebuffer15353",
  "g_lane_buffer[3].u_lane_buffer._4113_",
  "g_lane_buffer[3].u_lane_buffer._3114_",
  "g_lane_buffer[3].u_lane_buffer._3121_",
  "g_lane_buffer[3].u_lane_buffer._3126_",
  "g_lane_buffer[3].u_lane_buffer._3131_",
  "g_lane_buffer[3].u_lane_buffer._3135_",
  "g_lane_buffer[3].u_lane_buffer._3137_",
  "g_lane_buffer[3].u_lane_buffer._3086_",
  "rebuffer15354",
  "g_lane_buffer[3].u_lane_buffer._3140_",
  "g_lane_buffer[3].u_lane_buffer._3142_",
  "g_lane_buffer[3].u_lane_buffer._3144_",
  "g_lane_buffer[3].u_lane_buffer._3111_",
  "g_lane_buffer[3].u_lane_buffer._3146_",
  "rebuffer14281",
  "u_sequencer._24322_",
  "u_sequencer._26420_",
  "load_slew27754",
  "u_sequencer._26421_",
  "load_slew27755",
  "u_sequencer._30611_",
  "load_slew27756",
  "u_sequencer._26422_",
  "load_slew27757",
  "u_sequencer._26423_",
  "load_slew27758",
  "u_sequencer._26424_",
  "rebuffer21021",
  "load_slew27759",
  "u_sequencer._26425_",
  "load_slew27760",
  "u_sequencer._30612_",
  "load_slew27761",
  "u_sequencer._26426_",
  "rebuffer17421",
  "load_slew27762",
  "u_sequencer._26481_",
  "rebuffer14272",
  "g_lane_buffer[0].u_lane_buffer._3532_",
  "g_lane_buffer[0].u_lane_buffer._3537_",
  "g_lane_buffer[0].u_lane_buffer._3542_",
  "g_lane_buffer[0].u_lane_buffer._3546_",
  "g_lane_buffer[0].u_lane_buffer._3545_",
  "g_lane_buffer[0].u_lane_buffer._3522_",
  "g_lane_buffer[0].u_lane_buffer._3530_",
  "g_lane_buffer[0].u_lane_buffer._3536_",
  "rebuffer16516",
  "g_lane_buffer[1].u_lane_buffer._3535_",
  "g_lane_buffer[1].u_lane_buffer._3538_",
  "g_lane_buffer[1].u_lane_buffer._3541_",
  "g_lane_buffer[1].u_lane_buffer._3543_",
  "g_lane_buffer[1].u_lane_buffer._3542_",
  "g_lane_buffer[1].u_lane_buffer._4502_",
  "g_lane_buffer[1].u_lane_buffer._3533_",
  "g_lane_buffer[1].u_lane_buffer._3537_",
  "g_lane_buffer[2].u_lane_buffer._4498_",
  "g_lane_buffer[2].u_lane_buffer._4507_",
  "rebuffer14278",
  "g_lane_buffer[2].u_lane_buffer._4510_",
  "g_lane_buffer[2].u_lane_buffer._4513_",
  "g_lane_buffer[2].u_lane_buffer._4517_",
  "g_lane_buffer[2].u_lane_buffer._4516_",
  "g_lane_buffer[2].u_lane_buffer._4505_",
  "g_lane_buffer[2].u_lane_buffer._4497_",
  "g_lane_buffer[2].u_lane_buffer._4509_",
  "g_lane_buffer[3].u_lane_buffer._3110_",
  "g_lane_buffer[3].u_lane_buffer._3120_",
  "g_lane_buffer[3].u_lane_buffer._3125_",
  "g_lane_buffer[3].u_lane_buffer._3130_",
  "g_lane_buffer[3].u_lane_buffer._3134_",
  "g_lane_buffer[3].u_lane_buffer._3133_",
  "g_lane_buffer[3].u_lane_buffer._3118_",
  "g_lane_buffer[3].u_lane_buffer._3124_",
  "u_sequencer._26487_",
  "u_sequencer._26417_",
  "u_sequencer._26489_",
  "u_sequencer._26491_",
  "u_sequencer._26492_",
  "u_sequencer._26494_",
  "rebuffer11245",
  "u_sequencer._26496_",
  "u_sequencer._26498_",
  "u_sequencer._26500_",
  "u_sequencer._26501_",
  "g_lane_buffer[0].u_lane_buffer._3531_",
  "g_lane_buffer[0].u_lane_buffer._3541_",
  "g_lane_buffer[0].u_lane_buffer._3540_",
  "g_lane_buffer[0].u_lane_buffer._3519_",
  "g_lane_buffer[0].u_lane_buffer._3521_",
  "g_lane_buffer[0].u_lane_buffer._3517_",
  "g_lane_buffer[0].u_lane_buffer._3516_",
  "g_lane_buffer[0].u_lane_buffer._3535_",
  "g_lane_buffer[1].u_lane_buffer._3534_",
  "g_lane_buffer[1].u_lane_buffer._3540_",
  "g_lane_buffer[1].u_lane_buffer._3539_",
  "rebuffer15258",
  "g_lane_buffer[1].u_lane_buffer._3536_",
  "g_lane_buffer[2].u_lane_buffer._4506_",
  "g_lane_buffer[2].u_lane_buffer._4512_",
  "g_lane_buffer[2].u_lane_buffer._4511_",
  "g_lane_buffer[2].u_lane_buffer._4496_",
  "g_lane_buffer[2].u_lane_buffer._4494_",
  "g_lane_buffer[2].u_lane_buffer._4492_",
  "g_lane_buffer[2].u_lane_buffer._4508_",
  "g_lane_buffer[3].u_lane_buffer._3107_",
  "g_lane_buffer[3].u_lane_buffer._3109_",
  "g_lane_buffer[3].u_lane_buffer._3105_",
  "g_lane_buffer[3].u_lane_buffer._3104_",
  "g_lane_buffer[3].u_lane_buffer._3119_",
  "g_lane_buffer[3].u_lane_buffer._3129_",
  "g_lane_buffer[3].u_lane_buffer._3128_",
  "g_lane_buffer[3].u_lane_buffer._3123_",
  "u_sequencer._24422_",
  "u_sequencer._26483_",
  "u_sequencer._26416_",
  "u_sequencer._24423_",
  "u_sequencer._26484_",
  "g_lane_buffer[0].u_lane_buffer._3518_",
  "g_lane_buffer[0].u_lane_buffer._3149_",
  "g_lane_buffer[0].u_lane_buffer._3520_",
  "g_lane_buffer[0].u_lane_buffer._3150_",
  "g_lane_buffer[0].u_lane_buffer._3529_",
  "g_lane_buffer[1].u_lane_buffer._4501_",
  "g_lane_buffer[1].u_lane_buffer._3532_",
  "g_lane_buffer[2].u_lane_buffer._4495_",
  "g_lane_buffer[2].u_lane_buffer._4477_",
  "g_lane_buffer[2].u_lane_buffer._4493_",
  "g_lane_buffer[2].u_lane_buffer._4476_",
  "g_lane_buffer[2].u_lane_buffer._4490_",
  "g_lane_buffer[2].u_lane_buffer._4491_",
  "g_lane_buffer[2].u_lane_buffer._4504_",
  "g_lane_buffer[3].u_lane_buffer._3106_",
  "g_lane_buffer[3].u_lane_buffer._3087_",
  "g_lane_buffer[3].u_lane_buffer._3108_",
  "g_lane_buffer[3].u_lane_buffer._3088_",
  "g_lane_buffer[3].u_lane_buffer._3117_",
  "rebuffer13815",
  "rebuffer16706",
  "g_lane_buffer[0].u_lane_buffer._3528_",
  "g_lane_buffer[1].u_lane_buffer._3780_",
  "g_lane_buffer[1].u_lane_buffer._3222_",
  "g_lane_buffer[1].u_lane_buffer._3529_",
  "g_lane_buffer[1].u_lane_buffer._3221_",
  "g_lane_buffer[1].u_lane_buffer._3531_",
  "g_lane_buffer[2].u_lane_buffer._4503_",
  "g_lane_buffer[3].u_lane_buffer._3116_",
  "g_lane_buffer[1].u_lane_buffer._3530_",
  "g_lane_buffer[1].u_lane_buffer._3242_",
  "g_lane_buffer[1].u_lane_buffer._3236_",
  "g_lane_buffer[1].u_lane_buffer._3528_",
  "g_lane_buffer[1].u_lane_buffer._3241_",
  "g_lane_buffer[1].u_lane_buffer._3243_",
  "load_slew25955",
]
