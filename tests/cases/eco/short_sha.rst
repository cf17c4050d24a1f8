Release 1.1
===========

The final DEF (sha256 ``d96e3982d3aaeea5``) was the same as before.
