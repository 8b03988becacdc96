# Release 1.1's final DEF and netlist, written by make base-digest
a03ced558e2d6a13110ee8efd8fe1dc51d1612b0a046279795dc4cef41bfc3ea  build/meshlet_decoder/final/meshlet_decoder.def
e6d5a5a3ecc09d815e74157fab0a56596b8ca4b7e9f2de1ae29a14e8c0d12ec4  build/meshlet_decoder/final/meshlet_decoder.v
