# SHA-256 of release 2.5's final DEF (comment lines and DATE left out) and netlist,
# written by make eco-base-sums (eco/base_sums.py write) from build/1.2 of commit f4b41d8
cd79398a4e1c489f4f82fbc9315c9b624faa2e32bc5e67616f4d3234afc48134  d2d_link/final/d2d_link.def
880649ca937a79b4332c92ac6f4781a2000639352e87f364b1f109a57593c07c  d2d_link/final/d2d_link.v
653b89c071751e4fa7b2494a328a514f7391bbc779a0c985eec0dddc46ff8ff0  d2d_top/final/d2d_top.def
b1a18772b9ff5a44a49477495dd4680d47a4c179edbe64916df5c7b19c0b1d32  d2d_top/final/d2d_top.v
