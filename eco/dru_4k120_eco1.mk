# DRU release 1.3: the REVISION register as a metal-only ECO on the release 1.2 layout of dru_4k120

include flow/dru_4k120.mk

# base configuration, whose layout the ECO starts from, and the SHA-256 of its routed DEF in the release record
BASE_CONFIG := dru_4k120
BASE_BUILD := build/dru_4k120
BASE_DEF_SHA256 := 5f263092b78b38311d807c92083e74919e87a80649ed71c38505c339b8899075

ECO_CONFIG :=
BUILD := build/dru_4k120_eco1
SIGNOFF_CONFIG := signoff/dru_4k120_eco1.toml
OTHER_CONFIG := dru_eco1
OTHER_BUILD := build/dru_eco1

# the patch, and the new read term: address 0x0A on the command register's seven address bits
ECO_PATCH := eco/revision.patch
ECO_ADDRESS := 0x0a
ECO_ADDRESS_BITS := 7
ECO_ADDRESS_FLOP := u_ring.u_node.command[{bit}]$$_DFFE_PP_
ECO_SPARE_PREFIX := spare_ring_
ECO_NET_PREFIX := eco_revision_
BASE_SIGNOFF_CONFIG := signoff/dru_4k120.toml
