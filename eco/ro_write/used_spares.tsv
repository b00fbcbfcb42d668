instance	cell	use
spare_037_inv0	INVx2_ASAP7_75t_L	id_decode
spare_037_nand20	NAND2x1_ASAP7_75t_L	id_decode
spare_037_nand21	NAND2x1_ASAP7_75t_L	id_decode
spare_037_nor20	NOR2x1_ASAP7_75t_L	id_decode
spare_047_inv0	INVx2_ASAP7_75t_L	set
spare_047_inv1	INVx2_ASAP7_75t_L	set
spare_047_nand20	NAND2x1_ASAP7_75t_L	set
spare_047_nor20	NOR2x1_ASAP7_75t_L	set
spare_047_nor21	NOR2x1_ASAP7_75t_L	set
spare_047_oai21	OAI21x1_ASAP7_75t_L	set
spare_047_tielo	TIELOx1_ASAP7_75t_L	set
spare_047_xor2	XOR2x1_ASAP7_75t_L	set
spare_048_and2	AND2x2_ASAP7_75t_L	id_merge
spare_048_or2	OR2x2_ASAP7_75t_L	id_merge
