# Murphi models of the credit links and the engine pipeline

BUILD ?= $(CURDIR)/../build/model
THREADS ?= 2
TIME_LIMIT ?= 300
export BUILD THREADS TIME_LIMIT

RUN = ./run.sh
ONE_BANK = ONE_BANK=true CONNECTIONS=4 OPEN_AND_CLOSE=false SEQUENCES=2 SEGMENT_SIZE=1 PASS_LIMIT=6

.PHONY: all rumur link engine engine_one_bank fixes
.PHONY: c0 engine_c0_sparse engine_c0_two_masked engine_c0_register_full engine_c0_left_behind
.PHONY: engine_c0_register_full_two_bytes engine_c0_one_group c0_fixes engine_c0_sparse_rate

all: link engine engine_one_bank fixes c0
	@echo "model: all models pass, and each fix is needed"

# Install the model checker when it is missing
rumur:
	@command -v rumur > /dev/null || { \
	  echo "model: installing rumur"; \
	  apt-get update > /dev/null && apt-get install -y rumur > /dev/null; }
	@command -v rumur > /dev/null

link: rumur
	@$(RUN) link link.m pass

engine: rumur
	@$(RUN) engine engine.m pass

engine_one_bank: rumur
	@$(RUN) engine_one_bank engine.m pass $(ONE_BANK)

# Show that each fix is needed: every run below must stop on its error
fixes: rumur
	@$(RUN) engine_without_command_bank_rule engine.m \
	  "read lost to the write-back" COMMAND_BANK_RULE=false
	@$(RUN) engine_without_third_forward engine.m \
	  "P2 slot lost" THIRD_FORWARD=false
	@$(RUN) engine_without_command_bar engine.m \
	  "a command waits at most three cycles" COMMAND_BAR=false
	@$(RUN) engine_one_bank_without_starvation_bar engine.m \
	  "passed over a bounded number of picks" $(ONE_BANK) STARVATION_BAR=false

# Check the C0 picker, which hands P2 two groups ahead and passes over at
# most one connection a cycle into the empty starvation register
C0 = OPEN_AND_CLOSE=false FED_AT_START=true SEQUENCES=2 SEGMENT_SIZE=1
C0_SPARSE = $(C0) PASS_LIMIT=7 IDLE_LIMIT=4
C0_TWO_MASKED = $(C0) LAYOUT=2 CONNECTIONS=6 GROUPS=3 BYTES_LIMIT=1 GRANT=1 PASS_LIMIT=5 IDLE_LIMIT=3
C0_REGISTER_FULL = $(C0) LAYOUT=3 CONNECTIONS=7 GROUPS=5 SEQUENCES=1 BYTES_LIMIT=1 GRANT=1 PASS_LIMIT=8 IDLE_LIMIT=4
C0_LEFT_BEHIND = $(C0) LAYOUT=4 CONNECTIONS=4 GROUPS=3 SEQUENCES=1 PASS_LIMIT=7 IDLE_LIMIT=4
C0_ONE_GROUP = $(C0) LAYOUT=5 CONNECTIONS=4 GROUPS=1 PASS_LIMIT=7 IDLE_LIMIT=3

c0: engine_c0_sparse engine_c0_two_masked engine_c0_register_full engine_c0_left_behind \
  engine_c0_register_full_two_bytes engine_c0_one_group c0_fixes engine_c0_sparse_rate
	@echo "model: all C0 models pass, and the swap and the fair pass-over are needed"

# Every C0 run is cut down, since the full record runs past the limit even
# for four connections. It leaves out OPEN, CLOSE and FIN, as every
# connection is open from the start and gets FEED commands only. It counts
# sequence numbers modulo 2 instead of 4 and sends segments of one byte, so
# two-byte descriptors and segments cut short by bytes left are not reached.
# Every connection starts with BYTES_LIMIT bytes left, as after the top held
# its credits while the commands fed them, so the first cycles after the
# sweep, in which P2 holds no group yet, are left out.

# Put one connection in each of four groups, in banks 1, 2, 3 and 1. Each
# pick meets the write-back of the pick three ahead in its bank, so every
# pick must come from the second group ahead, and the fourth group brings
# bank 1 back next to the first across the wrap.
engine_c0_sparse: rumur
	@$(RUN) engine_c0_sparse engine_c0.m pass $(C0_SPARSE)

# Bytes left run from 0 to 1 with grants of 1, so every pick that finds
# bytes drains its connection until the next FEED
engine_c0_two_masked: rumur
	@$(RUN) engine_c0_two_masked engine_c0.m pass $(C0_TWO_MASKED)

# Bytes left run from 0 to 1 with grants of 1, as in the two-masked run.
# The sequence number is left out to keep the run within the limit, so the
# register-full runs check no descriptor sequence. With it, the run explores
# 11.4 million states and runs past the limit on two threads.
engine_c0_register_full: rumur
	@$(RUN) engine_c0_register_full engine_c0.m pass $(C0_REGISTER_FULL)

# The sequence number is left out, so this run checks no descriptor sequence
engine_c0_left_behind: rumur
	@$(RUN) engine_c0_left_behind engine_c0.m pass $(C0_LEFT_BEHIND)

# Two bytes a connection fit only with the sequence number left out, so
# this run checks no descriptor sequence
engine_c0_register_full_two_bytes: rumur
	@$(RUN) engine_c0_register_full_two_bytes engine_c0.m pass \
	  $(C0_REGISTER_FULL) BYTES_LIMIT=2 GRANT=2 PASS_LIMIT=9 IDLE_LIMIT=4

# Put connections 0, 1, 4 and 8 in group 0, three of them in bank 0. The
# first plan and release 1.2 jump a second masked connection without
# remembering it, and the run without the fair pass-over stops on it.
engine_c0_one_group: rumur
	@$(RUN) engine_c0_one_group engine_c0.m pass $(C0_ONE_GROUP)

# Show that the swap and the fair pass-over are needed: every run below
# must stop on its error
c0_fixes: rumur
	@$(RUN) engine_c0_sparse_without_swap engine_c0.m \
	  "P2 slot lost" $(C0_SPARSE) RATE_CHECK=true SWAP=false
	@$(RUN) engine_c0_one_group_without_fair_pass_over engine_c0.m \
	  "passed over a bounded number of picks" $(C0_ONE_GROUP) FAIR_PASS_OVER=false

# Check that no slot is lost while the sparse set stays eligible. After
# reset or a switch, P1 repeats the first group ahead as the second until P2
# stays in its group for a cycle, and a chain of switches may then lose a
# slot. The check skips those cycles.
engine_c0_sparse_rate: rumur
	@$(RUN) engine_c0_sparse_rate engine_c0.m pass $(C0_SPARSE) RATE_CHECK=true
