# spare cells that release 1.2.1 needs near each change; kinds joined by | are alternatives
change	kinds	count
win_framing	nand4|nor4|and4|or4	4
win_framing	nand2|nand3|nor2|nor3|and2|and3|or2|or3|ao21|oa21|aoi22|oai22	2
tpl_framing	nand4|nor4|and4|or4	4
tpl_framing	nand2|nand3|nor2|nor3|and2|and3|or2|or3|ao21|oa21|aoi22|oai22	2
id_word	nor4	2
id_word	nor2	1
id_word	and3|and4	1
id_word	inv	1
id_word	and2|nor2	1
id_word	ao21|or2	1
