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
RUNS = link_operations link_results link_limit link_early link_ts1 \
       engine engine_dr1 engine_dr2 engine_dr3 engine_walk \
       engine_claim engine_stop \
       overlap overlap_overtake overlap_claim_mask overlap_recent \
       overlap_claimed_mark overlap_log overlap_release overlap_resume \
       overlap_bound overlap_horizon \
       overlap_lanes overlap_lane_limit \
       overlap_wrap overlap_wrap_plain overlap_wrap_narrow \
       overlap_delay overlap_delay3 overlap_delay3_carry \
       overlap_fallback overlap_fallback_wait \
       overlap_drain overlap_drain_wait \
       overlap_fence overlap_fence_apply overlap_fence_answer \
       pass pass_insert_first pass_fence \
       pass_taken pass_free pass_limit pass_window pass_remove pass_release \
       pass_take pass_insert_wait pass_close_wait pass_mark pass_stamp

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

# One rule of the overlapped model is one core cycle, and the model fails a
# cycle in which nothing moves while work is pending, so Rumur's own
# deadlock check is off.
overlap:         MODEL  = engine_overlap
overlap_%:       MODEL  = engine_overlap
overlap:         FLAGS  = --deadlock-detection=off
overlap_%:       FLAGS  = --deadlock-detection=off --max-errors 100

overlap:         EXPECT = pass

overlap_overtake:     SET    = OVERTAKE=false
overlap_overtake:     EXPECT = pass reported an entry claimed before it started

overlap_claim_mask:   SET    = CLAIM_MASK=false
overlap_claim_mask:   EXPECT = entry taken twice

overlap_recent:       SET    = RECENT_INSERTS=false
overlap_recent:       EXPECT = result code differs from the linear-list model

overlap_claimed_mark: SET    = CLAIMED_MARK=false
overlap_claimed_mark: EXPECT = entry taken twice

overlap_log:          SET    = QUEUE_TIME_LOG=false
overlap_log:          EXPECT = bank lists sound

overlap_release:      SET    = DEFERRED_RELEASE=false
overlap_release:      EXPECT = resume started from a released slot

overlap_resume:       SET    = RESUME=false
overlap_resume:       EXPECT = result code differs from the linear-list model

overlap_bound:        SET    = BOUND_RESTART=false
overlap_bound:        EXPECT = receive resumed without end

overlap_horizon:      SET    = TAIL_HORIZON=false
overlap_horizon:      EXPECT = result code differs from the linear-list model

# Rule groups checked on their own, each with the main model's sizes
# unless set here.
overlap_lanes:        SET    = K=1
overlap_lanes:        EXPECT = pass

overlap_lane_limit:   SET    = K=1 LANE_LIMIT=false
overlap_lane_limit:   EXPECT = key met more than 2K - 1 claims

overlap_wrap:         SET    = NUMBERED=true
overlap_wrap:         EXPECT = pass

overlap_wrap_plain:   SET    = NUMBERED=true SEQ_MODULAR=false
overlap_wrap_plain:   EXPECT = entry taken twice|result code differs from the linear-list model

overlap_wrap_narrow:  SET    = NUMBERED=true SEQ_MOD=4 SEQ_START=2
overlap_wrap_narrow:  EXPECT = modular compare of update numbers disagrees with update order

overlap_delay:        SET    = BOUND_DELAY=4
overlap_delay:        EXPECT = pass

overlap_delay3:       SET    = BOUND_DELAY=3
overlap_delay3:       EXPECT = pass

overlap_delay3_carry: SET    = BOUND_DELAY=3 BOUND_CARRY=false
overlap_delay3_carry: EXPECT = receive resumed without end

overlap_fallback:     SET    = FALLBACK=true
overlap_fallback:     EXPECT = pass

overlap_fallback_wait: SET   = FALLBACK=true RELEASE_WAIT=false
overlap_fallback_wait: EXPECT = result code differs from the linear-list model

overlap_drain:        SET    = DRAINS=1
overlap_drain:        EXPECT = pass

overlap_drain_wait:   SET    = DRAINS=1 IDLE_WAIT=false
overlap_drain_wait:   EXPECT = drained headers differ from the linear-list model

overlap_fence:        SET    = FENCES=1
overlap_fence:        EXPECT = pass

overlap_fence_apply:  SET    = FENCES=1 FENCE_APPLY=false
overlap_fence_apply:  EXPECT = fenced buckets hold exactly the headers stored and not taken

overlap_fence_answer: SET    = FENCES=1 QUEUE_BEFORE_ANSWER=false
overlap_fence_answer: EXPECT = fenced buckets hold exactly the headers stored and not taken

# Batched passes. As in the overlapped model one rule is one core cycle,
# and the model itself fails a cycle in which nothing moves.
pass:                 MODEL  = engine_pass
pass_%:               MODEL  = engine_pass
pass:                 FLAGS  = --deadlock-detection=off
pass_%:               FLAGS  = --deadlock-detection=off --max-errors 100

pass:                 EXPECT = pass

pass_insert_first:    SET    = INSERT_FIRST=true
pass_insert_first:    EXPECT = pass

pass_fence:           SET    = FENCES=1 QUEUE=4
pass_fence:           EXPECT = pass

pass_taken:           SET    = TAKEN_SKIP=false
pass_taken:           EXPECT = removal of the predecessor that the reading pass holds|entry taken twice

pass_free:            SET    = FREE_RULE=false
pass_free:            EXPECT = result code differs from the linear-list model

pass_limit:           SET    = MATCH_LIMIT=false
pass_limit:           EXPECT = result code differs from the linear-list model

pass_window:          SET    = WINDOW_HEADERS=false
pass_window:          EXPECT = result code differs from the linear-list model

pass_remove:          SET    = FENCES=1 QUEUE=4 REMOVE_AT_TURN=false
pass_remove:          EXPECT = fenced buckets hold exactly the headers stored and not taken

pass_release:         SET    = RELEASE_WAIT=false
pass_release:         EXPECT = walk read a released slot

# A window choice changes at its turn only when an append claims a header
# that has not retired, and every bank entry that the pass read is older
# than such a header, so a key behind it keeps its bank choice. TAKE at the
# resolve for every key therefore passes.
pass_take:            SET    = TAKE_AT_TURN=false
pass_take:            EXPECT = pass

pass_insert_wait:     SET    = INSERT_WAIT=false
pass_insert_wait:     EXPECT = window header taken after its INSERT

pass_close_wait:      SET    = CLOSE_WAIT=false
pass_close_wait:      EXPECT = entry taken twice

# Not reached at this size, so both pass.
pass_mark:            SET    = MARK_TO_RELEASE=false
pass_mark:            EXPECT = pass

pass_stamp:           SET    = STAMP_ORDER=false
pass_stamp:           EXPECT = pass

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
