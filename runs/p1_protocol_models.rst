=====================================
P1: protocol models
=====================================

``make model`` ran both Murphi models with rumur on 4 threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - rsq_messages
     - 20,831,904
     - 149 s
     - no error
   * - rsq_merge_pipe
     - 1,448,421
     - 134 s
     - no error

The models found three faults in the merge rules as the first plan worded
them. The specification now states the fixed rules, which the merge RTL
already kept. A gap timeout during backpressure
jumped over a flit that was waiting for a queue slot, so the timer now runs
only while no front matches. A timeout while a bad-header discard was pending
lost the good replay behind it, so a skip now needs no stale or bad front. A
flit that reached an empty window during the multi-cycle comparison was
discarded by the jump that followed, so a new front now cancels every
comparison in flight.

Each model failed once on a broken rule: a request kept open across a core
reset, the whole pool granted at enable, the gap rule over enabled links
only, no stale interlock, and a five-entry queue (with 4-bit sequences).
The queue-rate invariant holds only trivially at the 3-bit size that fits the
time limit, so the workload run carries that property.
