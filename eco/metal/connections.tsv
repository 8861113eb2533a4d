# spare-cell connections of release 1.2.1, applied by eco/metal/apply.tcl
#
# columns, separated by tabs: the cell's name in this list, its kind in the spare groups, its
# inputs, its output net, the net that the moved pins leave, and the pins that move to the output.
# A net is named by a pin of the layout (INSTANCE/PIN, the net on that pin before any change) or
# by the output of another row.
#
# every register is a scan flop with QN only, and D is its next value: at reset the D pin of
# win_framing[0] is 0 through the reset synchronizer's QN, and ahb_hrdata[0] drives its port
# through an inverter, so QN is the complement of the register's value

# window framing counter
# NOR of QN outputs is the AND of their bits and OR is the NAND, so ones_* are high and
# not_ones_* low when their bits are all ones, and not_ones_even or not_ones_odd is high unless
# the counter is at 0xFFFF. The adder reads the error flag only as the error register's QN, at
# two gates, which now get the complement of "error and not all ones" from the AOI22: the
# counter adds nothing at 0xFFFF, and its reset gating, after the adder, stays as it is.
window_ones_0	nor4	A=u_cu_sequencer.win_framing[0]$_SDFF_PP0_/QN B=u_cu_sequencer.win_framing[1]$_SDFF_PP0_/QN C=u_cu_sequencer.win_framing[2]$_SDFF_PP0_/QN D=u_cu_sequencer.win_framing[3]$_SDFF_PP0_/QN	eco_window_ones_0	-	-
window_not_ones_1	or4	A=u_cu_sequencer.win_framing[4]$_SDFF_PP0_/QN B=u_cu_sequencer.win_framing[5]$_SDFF_PP0_/QN C=u_cu_sequencer.win_framing[6]$_SDFF_PP0_/QN D=u_cu_sequencer.win_framing[7]$_SDFF_PP0_/QN	eco_window_not_ones_1	-	-
window_ones_2	nor3	A=u_cu_sequencer.win_framing[8]$_SDFF_PP0_/QN B=u_cu_sequencer.win_framing[9]$_SDFF_PP0_/QN C=u_cu_sequencer.win_framing[10]$_SDFF_PP0_/QN	eco_window_ones_2	-	-
window_not_ones_3	or3	A=u_cu_sequencer.win_framing[11]$_SDFF_PP0_/QN B=u_cu_sequencer.win_framing[12]$_SDFF_PP0_/QN C=u_cu_sequencer.win_framing[13]$_SDFF_PP0_/QN	eco_window_not_ones_3	-	-
window_ones_4	nor2	A=u_cu_sequencer.win_framing[14]$_SDFF_PP0_/QN B=u_cu_sequencer.win_framing[15]$_SDFF_PP0_/QN	eco_window_ones_4	-	-
window_not_ones_even	nand3	A=eco_window_ones_0 B=eco_window_ones_2 C=eco_window_ones_4	eco_window_not_ones_even	-	-
window_not_ones_odd	or2	A=eco_window_not_ones_1 B=eco_window_not_ones_3	eco_window_not_ones_odd	-	-
window_error	inv	A=u_window_ingest.error$_SDFF_PP0_/QN	eco_window_error	-	-
window_error_n	aoi22	A1=eco_window_error A2=eco_window_not_ones_even B1=eco_window_error B2=eco_window_not_ones_odd	eco_window_error_n	u_window_ingest.error$_SDFF_PP0_/QN	_161206_/A _161254_/A

# template framing counter, built as the window counter's
template_ones_0	nor4	A=u_cu_sequencer.tpl_framing[0]$_SDFF_PP0_/QN B=u_cu_sequencer.tpl_framing[1]$_SDFF_PP0_/QN C=u_cu_sequencer.tpl_framing[2]$_SDFF_PP0_/QN D=u_cu_sequencer.tpl_framing[3]$_SDFF_PP0_/QN	eco_template_ones_0	-	-
template_not_ones_1	or4	A=u_cu_sequencer.tpl_framing[4]$_SDFF_PP0_/QN B=u_cu_sequencer.tpl_framing[5]$_SDFF_PP0_/QN C=u_cu_sequencer.tpl_framing[6]$_SDFF_PP0_/QN D=u_cu_sequencer.tpl_framing[7]$_SDFF_PP0_/QN	eco_template_not_ones_1	-	-
template_ones_2	nor3	A=u_cu_sequencer.tpl_framing[8]$_SDFF_PP0_/QN B=u_cu_sequencer.tpl_framing[9]$_SDFF_PP0_/QN C=u_cu_sequencer.tpl_framing[10]$_SDFF_PP0_/QN	eco_template_ones_2	-	-
template_not_ones_3	or3	A=u_cu_sequencer.tpl_framing[11]$_SDFF_PP0_/QN B=u_cu_sequencer.tpl_framing[12]$_SDFF_PP0_/QN C=u_cu_sequencer.tpl_framing[13]$_SDFF_PP0_/QN	eco_template_not_ones_3	-	-
template_ones_4	nor2	A=u_cu_sequencer.tpl_framing[14]$_SDFF_PP0_/QN B=u_cu_sequencer.tpl_framing[15]$_SDFF_PP0_/QN	eco_template_ones_4	-	-
template_not_ones_even	nand3	A=eco_template_ones_0 B=eco_template_ones_2 C=eco_template_ones_4	eco_template_not_ones_even	-	-
template_not_ones_odd	or2	A=eco_template_not_ones_1 B=eco_template_not_ones_3	eco_template_not_ones_odd	-	-
template_error	inv	A=u_template_ingest.error$_SDFF_PP0_/QN	eco_template_error	-	-
template_error_n	aoi22	A1=eco_template_error A2=eco_template_not_ones_even B1=eco_template_error B2=eco_template_not_ones_odd	eco_template_error_n	u_template_ingest.error$_SDFF_PP0_/QN	_161157_/A _161204_/A

# identifier revision
# the ID word is word address 0. The register decoder already forms haddr[11:4] == 0 (_160166_)
# and haddr[3:2] == 0 (_159525_), so the ID word is their AND, taken beside the decoder, and the
# ten address nets, which cross the die from the south edge, keep their routes. The D inputs of
# read_data bits 0 and 1 already hold the read access and the clearing at reset and on idle
# cycles. At the ID word the old bit 0 input is 1 exactly on a read access, since the old
# revision's bit 0 was 1, so it serves as the access term: bit 0 becomes "old and not ID word",
# bit 1 "old or (access and ID word)", which turns the low byte from 0x01 to 0x02 and leaves
# every other word as it was.
id_word	and2	A=_160166_/Y B=_159525_/Y	eco_id_word	-	-
other_word	nand2	A=_160166_/Y B=_159525_/Y	eco_other_word	-	-
read_data_0	and2	A=ahb_hrdata[0]$_SDFF_PN0_/D B=eco_other_word	eco_read_data_0	ahb_hrdata[0]$_SDFF_PN0_/D	ahb_hrdata[0]$_SDFF_PN0_/D
read_data_1	ao21	A1=ahb_hrdata[0]$_SDFF_PN0_/D A2=eco_id_word B=ahb_hrdata[1]$_SDFF_PN0_/D	eco_read_data_1	ahb_hrdata[1]$_SDFF_PN0_/D	ahb_hrdata[1]$_SDFF_PN0_/D
