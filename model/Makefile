# ============================================================================
# Makefile : Murphi model runs
# ============================================================================

.DEFAULT_GOAL := all

BUILD  ?= $(CURDIR)/../build/model
LIMIT  ?= 300
RUMUR  ?= rumur
THREADS ?= 3
CC     ?= cc
CFLAGS ?= -O2 -mcx16

# Extra NAME=value settings applied after a run's own, to plant a fault
PLANT  ?=

# ---------------------------------------------------------------- runs
RUNS = link_operations link_results link_limit link_early link_ts1 link_run \
       engine engine_dr1 engine_dr2 engine_dr3 engine_walk \
       engine_claim engine_stop \
       lanes lanes_relink lanes_link lanes_leaving lanes_insert lanes_choice \
       lanes_release lanes_scrub lanes_scrub_empty lanes_scrub_both \
       lanes_scrub_command lanes_depth

link_%:          MODEL  = link
link_%:          FLAGS  = --deadlock-detection=off

link_operations: SET    = RESULTS=false
link_operations: EXPECT = pass

link_results:    SET    = OPERATIONS=false
link_results:    EXPECT = pass

link_limit:      SET    = OPERATIONS=false HOST_SLOTS=2
link_limit:      EXPECT = progress possible

link_early:      SET    = OPERATIONS=false EARLY_ACTIVE=false
link_early:      EXPECT = progress possible

link_ts1:        SET    = OPERATIONS=false TS1_RETURN=false
link_ts1:        EXPECT = progress possible

# A side that takes a TS2 in TRAIN1 must have sent fewer TS1 than the run
# that returns its partner from TRAIN2, or the two sides swap states for ever.
link_run:        SET    = OPERATIONS=false TS1_RUN=1
link_run:        EXPECT = progress possible

engine:          MODEL  = engine
engine:          EXPECT = pass

engine_dr1:      MODEL  = engine
engine_dr1:      SET    = OVERLAP=true WALK_REPAIR=true FRESH_LINKS=false
engine_dr1:      EXPECT = removal relinks with the successor its walk read

engine_dr2:      MODEL  = engine
engine_dr2:      SET    = OVERLAP=true WALK_REPAIR=true CLAIM_SKIP=false
engine_dr2:      EXPECT = removal of an entry that is no longer live

engine_dr3:      MODEL  = engine
engine_dr3:      SET    = OVERLAP=true WALK_REPAIR=true TAKE_IMAGE=false
engine_dr3:      EXPECT = removal of a table entry has no predecessor image

engine_walk:     MODEL  = engine
engine_walk:     SET    = OVERLAP=true
engine_walk:     EXPECT = walk read a free slot

engine_claim:    MODEL  = engine
engine_claim:    SET    = CLAIM_CHECK=false
engine_claim:    EXPECT = later header takes the receive

engine_stop:     MODEL  = engine
engine_stop:     SET    = STOP_AT_FAIL=false
engine_stop:     EXPECT = operation later than a fallback trigger committed

engine:          FLAGS  = --deadlock-detection=stuck
engine_%:        FLAGS  = --deadlock-detection=stuck --max-errors 100

# Bucket store lanes. One rule is one core cycle, and the model fails a
# cycle in which nothing moves while work is pending, so Rumur's own
# deadlock check is off.
lanes:               MODEL  = engine_lanes
lanes_%:             MODEL  = engine_lanes
lanes:               FLAGS  = --deadlock-detection=off
lanes_%:             FLAGS  = --deadlock-detection=off --max-errors 100

lanes:               EXPECT = pass

lanes_relink:        SET    = FORWARD_RELINK=false
lanes_relink:        EXPECT = walk read a predecessor without its relink

lanes_link:          SET    = FORWARD_LINK=false
lanes_link:          EXPECT = walk read an old tail without its new link

lanes_leaving:       SET    = FORWARD_LEAVING=false
lanes_leaving:       EXPECT = walk read the slot of a new entry before its word was written

lanes_insert:        SET    = INSERT_WAIT=false
lanes_insert:        EXPECT = bank list broken

lanes_choice:        SET    = INSERT_CHOICE=false
lanes_choice:        EXPECT = bank list broken

lanes_release:       SET    = RELEASE_AT_WRITE=false
lanes_release:       EXPECT = free slot still linked in the bank RAM

# The scrub reads only with an empty write queue, so its compare never
# meets a queued write, and either rule alone keeps a stale word out.
# Both therefore pass alone.
lanes_scrub:         SET    = SCRUB_COMPARE=false
lanes_scrub:         EXPECT = pass

lanes_scrub_empty:   SET    = SCRUB_EMPTY=false
lanes_scrub_empty:   EXPECT = pass

lanes_scrub_both:    SET    = SCRUB_COMPARE=false SCRUB_EMPTY=false
lanes_scrub_both:    EXPECT = scrub wrote back a word that a queued write replaces

lanes_scrub_command: SET    = SCRUB_COMMAND=false
lanes_scrub_command: EXPECT = scrub wrote back over a write queued after its read

# An insert into a bucket that is not empty queues two writes at once.
lanes_depth:         SET    = DEPTH=1
lanes_depth:         EXPECT = store stopped with work pending

.PHONY: all model clean $(RUNS)
.NOTPARALLEL:

all model: $(RUNS)

# A run passes when a model expected to pass finds no error, or when a
# variant expected to fail reports its own error text, one of several
# separated by | where the threads can reach either first. A time-out, a
# missing tool or a constant that is not found fails the run. Rumur exits 0
# when it found fewer errors than --max-errors, so a variant is judged by
# its log.
$(RUNS):
	@rm -rf $(BUILD)/$@
	@mkdir -p $(BUILD)/$@
	cp $(MODEL).m $(BUILD)/$@/$(MODEL).m
	@for pair in $(SET) $(PLANT); do \
	  name=$${pair%%=*}; value=$${pair#*=}; \
	  sed -i -e "s/^\(  $$name *: *\)[A-Za-z0-9]*;/\1$$value;/" $(BUILD)/$@/$(MODEL).m; \
	  grep -q "^  $$name *: *$$value;" $(BUILD)/$@/$(MODEL).m \
	    || { echo "$@: FAIL, no constant $$name in $(MODEL).m"; exit 1; }; \
	  echo "$@: $$name = $$value"; \
	done
	$(RUMUR) --quiet --threads $(THREADS) $(FLAGS) --output $(BUILD)/$@/$(MODEL).c $(BUILD)/$@/$(MODEL).m
	$(CC) $(CFLAGS) -o $(BUILD)/$@/$(MODEL) $(BUILD)/$@/$(MODEL).c -lpthread
	@start=$$(date +%s); status=0; \
	timeout $(LIMIT) $(BUILD)/$@/$(MODEL) > $(BUILD)/$@/run.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	explored=$$(grep -A2 'State Space Explored' $(BUILD)/$@/run.log | tail -1 | sed 's/^[[:space:]]*//'); \
	echo "$@: exit $$status after $$seconds s, $$explored"; \
	if [ $$status -eq 124 ]; then \
	  echo "$@: FAIL, not finished within $(LIMIT) s"; exit 1; \
	elif [ "$(EXPECT)" = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@/run.log; then \
	    grep -A2 'error trace for the error' $(BUILD)/$@/run.log | head -3; \
	    echo "$@: FAIL, error found in a model that must pass"; exit 1; \
	  fi; \
	elif ! grep -q 'error(s) found' $(BUILD)/$@/run.log \
	  || ! grep -qE '$(EXPECT)' $(BUILD)/$@/run.log; then \
	  echo "$@: FAIL, expected error '$(EXPECT)' not reached"; exit 1; \
	fi; \
	echo "$@: PASS"

clean:
	rm -rf $(BUILD)
