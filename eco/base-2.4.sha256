# SHA-256 of release 2.4's final DEF (comment lines and DATE left out) and netlist,
# written by make eco-base-sums (eco/base_sums.py write) from build/1.2 of commit d979e49
c1ec84ac1d43446ae1bb2258aee4124e58187ee277567dbcbffd1e6c48025873  d2d_link/final/d2d_link.def
46b2f283f7656bf1e3841e227099fd2c024e25d58523a2e01b40f8aed233b3ae  d2d_link/final/d2d_link.v
c3fdd04a5c81bc744cdb437e6c3dd40b691dca71ce3c9b697f2e837d0087da0f  d2d_top/final/d2d_top.def
226495d30e83e559915cc597f6ac6d9b67cb60ba08a7b3c7392766476df22be9  d2d_top/final/d2d_top.v
