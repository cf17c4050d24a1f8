Release 1.1
===========

final.def sha256 0d96e3982d3aaeea5d1aa03350878efdae8e252e8bb113e747e0456e2d41f3d1
