# DRU release 1.3: the REVISION register as a metal-only ECO on the release 1.2 layout of dru

# base configuration, whose layout the ECO starts from, and the SHA-256 of its routed DEF in the release record
BASE_CONFIG := dru
BASE_BUILD := build
BASE_DEF_SHA256 := 399472486f68722f14e1606f2b8892a996267b76c77b3269386313482c73d33c

ECO_CONFIG :=
BUILD := build/dru_eco1
SIGNOFF_CONFIG := signoff/dru_eco1.toml
OTHER_CONFIG := dru_4k120_eco1
OTHER_BUILD := build/dru_4k120_eco1

# the patch, and the new read term: address 0x0A on the command register's seven address bits
ECO_PATCH := eco/revision.patch
ECO_ADDRESS := 0x0a
ECO_ADDRESS_BITS := 7
ECO_ADDRESS_FLOP := u_ring.u_node.command[{bit}]$$_DFFE_PP_
ECO_SPARE_PREFIX := spare_ring_
ECO_NET_PREFIX := eco_revision_
BASE_SIGNOFF_CONFIG := signoff/dru.toml
