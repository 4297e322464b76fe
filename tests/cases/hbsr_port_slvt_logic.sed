# inverters and the AO and OA families in SLVT
/^ *\(INV\|AO\|OA\)[0-9x]/s/_ASAP7_75t_L /_ASAP7_75t_SL /
