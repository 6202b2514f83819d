# Power grid

set pdn_rail_width 0.018
set pdn_m5_width 0.12
set pdn_m5_pitch 5.4
set pdn_m6_width 0.288
set pdn_m6_pitch 5.4
set pdn_m7_width 0.544
set pdn_m7_pitch 10.8
set pdn_macro_m5_pitch 2.16

# V6 cuts 34 nm apart break the deck's 45 nm spacing, so the M6 to M7 vias are spread
set pdn_m6_m7_cut_pitch {0.34 0.08}
