# Connection changes of the patch, written by scripts/eco_patch from eco/stray_fill.toml
eco_new_net {eco_stray_10}
eco_new_net {eco_stray_11}
eco_new_net {eco_stray_12}
eco_new_net {eco_stray_13}
eco_new_net {eco_stray_4}
eco_new_net {eco_stray_6}
eco_new_net {eco_stray_7}
eco_new_net {eco_stray_8}
eco_new_net {eco_stray_9}
eco_new_net {eco_stray_stray_next}
eco_new_net {eco_stray_word39_new}
eco_new_net {eco_stray_word8_new}
eco_new_net {eco_stray_word9_new}
eco_connect {spare_response3_flop_0} D {eco_stray_stray_next}
eco_connect {spare_response3_oai_0} A1 {_27246_}
eco_connect {spare_response3_oai_0} A2 {_27287_}
eco_connect {spare_response3_oai_0} B1 {eco_stray_10}
eco_connect {spare_response3_oai_0} Y {eco_stray_word8_new}
eco_connect {spare_response3_aoi_0} A1 {_27244_}
eco_connect {spare_response3_aoi_0} A2 {eco_stray_9}
eco_connect {spare_response3_aoi_0} B1 {eco_stray_11}
eco_connect {spare_response3_aoi_0} Y {eco_stray_word9_new}
eco_connect {spare_response6_nor2_0} A {eco_stray_12}
eco_connect {spare_response6_nor2_0} B {eco_stray_4}
eco_connect {spare_response6_nor2_0} Y {eco_stray_word39_new}
eco_connect {spare_response6_nor2_1} A {eco_stray_13}
eco_connect {spare_response6_nor2_1} B {eco_stray_8}
eco_connect {spare_response6_nor2_1} Y {eco_stray_4}
eco_connect {spare_router0_aoi_0} A1 {_37628_}
eco_connect {spare_router0_aoi_0} A2 {eco_stray_6}
eco_connect {spare_router0_aoi_0} B1 {_10442_}
eco_connect {spare_router0_aoi_0} Y {eco_stray_stray_next}
eco_connect {spare_response6_oai_0} A1 {eco_stray_8}
eco_connect {spare_response6_oai_0} A2 {eco_stray_7}
eco_connect {spare_response6_oai_0} B1 {spare_response3_flop_0_q}
eco_connect {spare_response6_oai_0} Y {eco_stray_6}
eco_connect {spare_response6_nand2_0} A {_10540_}
eco_connect {spare_response6_nand2_0} B {_08344_}
eco_connect {spare_response6_nand2_0} Y {eco_stray_7}
eco_connect {spare_response6_nand2_1} A {_27226_}
eco_connect {spare_response6_nand2_1} B {_27390_}
eco_connect {spare_response6_nand2_1} Y {eco_stray_8}
eco_connect {spare_response3_inv_1} A {_27287_}
eco_connect {spare_response3_inv_1} Y {eco_stray_9}
eco_connect {spare_response3_inv_0} A {_27653_}
eco_connect {spare_response3_inv_0} Y {eco_stray_10}
eco_connect {spare_router0_inv_1} A {_27644_}
eco_connect {spare_router0_inv_1} Y {eco_stray_11}
eco_connect {spare_response6_inv_0} A {_27230_}
eco_connect {spare_response6_inv_0} Y {eco_stray_12}
eco_connect {spare_response6_inv_1} A {spare_response3_flop_0_q}
eco_connect {spare_response6_inv_1} Y {eco_stray_13}
eco_connect {_70793_} A1 {eco_stray_word8_new}
eco_connect {_70938_} A1 {eco_stray_word8_new}
eco_connect {_70783_} A1 {eco_stray_word9_new}
eco_connect {_70935_} A1 {eco_stray_word9_new}
eco_connect {_70339_} A1 {eco_stray_word39_new}
eco_connect {_70839_} A1 {eco_stray_word39_new}
set eco_touched_nets [list {_08344_} {_10442_} {_10540_} {_27226_} {_27230_} {_27244_} {_27246_} {_27287_} {_27390_} {_27644_} {_27653_} {_37628_} {eco_stray_10} {eco_stray_11} {eco_stray_12} {eco_stray_13} {eco_stray_4} {eco_stray_6} {eco_stray_7} {eco_stray_8} {eco_stray_9} {eco_stray_stray_next} {eco_stray_word39_new} {eco_stray_word8_new} {eco_stray_word9_new} {spare_response3_flop_0_q}]
