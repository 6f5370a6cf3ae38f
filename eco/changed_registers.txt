# registers of the frozen tile whose input logic the anchored-literal change rewrites, one expression a line
# mask registers at the first position of each segment, which the anchored starts now qualify
^g_mask_half\[[01]\]\.g_lane\[[0-7]\]\.value\[(0|8|16|24|32|40|48|56|64|72|80|88|96|104|112|120|128|136|144|152|160|168|176|184|192|200|208|216|224|232|240|248)\]\$
# output ports whose driving logic the change rewrites, one a line after 'port'
# read data bit 0, which now also returns the flags, joined after its register
port cfg_rdata[0]
