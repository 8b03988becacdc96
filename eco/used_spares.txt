# Spare cells used by metal changes
# One instance name a line, as in the layout (spare_cNN_<type>_<n>). A spare named here may be
# wired to anything. Every other spare must stay tied, unread and in its cluster.
# Release 1.2's change stage picks these and writes the same list to build/meshlet_decoder/change/used_spares.txt.
spare_c08_oai21_0
spare_c09_ao22_0
spare_c09_aoi21_0
spare_c09_inv_0
spare_c09_inv_1
spare_c09_inv_2
spare_c09_nor2_1
spare_c09_oai21_0
spare_c20_ao22_0
spare_c20_aoi21_0
spare_c20_inv_0
spare_c20_inv_1
spare_c20_oai21_0
