# Murphi models of the link ordering rules

MODEL_OUT := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_NAMES := link_order config_packet

# Each negative run puts one bad rule into a model, which must then report this
# error. They run on one thread, so that the search order and the error found
# are the same in every run. The merge needs no hits, and without them its
# deadlock is found in seconds.
link_order_FAULTS := 1 2 3 4 5
link_order_FAULT_1 := a lane closes a frame with two statuses pending
link_order_FAULT_2 := a marker word precedes a status of its frame
link_order_FAULT_3 := a status leaves ahead of a hit of its frame from its lane
link_order_FAULT_4 := deadlock
link_order_FAULT_4_SET := HITS=0
link_order_FAULT_5 := a marker word precedes a status of its frame
config_packet_FAULTS := 1 2 3 4 5 6 7
config_packet_FAULT_1 := a packet sent whole is neither issued nor lost to a reset
config_packet_FAULT_2 := a write of a packet that did not pass its check
config_packet_FAULT_3 := the commit applies part of a packet
config_packet_FAULT_4 := a header is taken as a word of a packet that a reset cut
config_packet_FAULT_5 := a packet sent whole after an abandoned one is not committed
config_packet_FAULT_5_SET := RELEASE=10
config_packet_FAULT_6 := the flush words leave the receiving stage inside a packet
config_packet_FAULT_6_SET := FLUSH_WORDS=3
config_packet_FAULT_7 := the receiving stage takes another word from the link

# Held words follow a packet that passes only in a buffer of four entries or
# more, so the configuration packet model also runs at that size.
config_packet_WIDE_SET := MAX_LENGTH=4 FLUSH_WORDS=5

MODEL_CHECK = bash model/check_model.sh --out $(MODEL_OUT) --seconds $(MODEL_SECONDS)

.PHONY: model

# Run one model at a time, because each verifier takes every thread given to it.
model:
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  $(MODEL_CHECK) --threads $(MODEL_THREADS) model/$$name.m || status=1; \
	done; \
	$(MODEL_CHECK) --threads $(MODEL_THREADS) --label wide \
	  $(addprefix --set ,$(config_packet_WIDE_SET)) model/config_packet.m || status=1; \
	$(foreach name,$(MODEL_NAMES),$(foreach fault,$($(name)_FAULTS), \
	  $(MODEL_CHECK) --threads 1 --fault $(fault) --expect "$($(name)_FAULT_$(fault))" \
	    $(addprefix --set ,$($(name)_FAULT_$(fault)_SET)) model/$(name).m || status=1;)) \
	if [ $$status -ne 0 ]; then echo "model: FAIL"; exit 1; fi; \
	echo "model: PASS"
