# Delete one spare gate

odb::dbInst_destroy [[ord::get_db_block] findInst spare_c12_xor2_0]
