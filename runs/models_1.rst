Protocol model run 1: stale refill after core resets
=====================================================

1 Run
-----

The first run of ``make model`` on the message model (two ways, two slots, three queue pairs, three core resets)
stopped with an error after 188,076 states in 5 s. The pipeline model passed with 11,576,783 states in 149 s.

2 Diagnosis
-----------

In the error trace the send engine withdrew a waiting post at each core reset. After a reset the answer to an
older fetch of a queue pair filled its line, and its own answer stayed on the link. When the queue pair was
written back and fetched again after a third reset, the left-over answer matched the new fetch's QPN, although
the store had computed it before the writeback landed. The line then held an older expected PSN, and its next
writeback would have lowered the store's copy. The QPN compare on a refill cannot tell two fetches of one queue
pair apart.

3 Fix
-----

Three fixes were tried in the model: a held post, a latency bound after each reset, and a marker fetch. The
marker fetch failed at four resets. The interface now requires a post that is offered and not yet taken to stay
offered through a core reset (interface document, section 4), which costs no logic.

4 Result
--------

The table below gives the message model before and after.

==================================  ==========  ==========  ======
Model                               Result      States      Time
==================================  ==========  ==========  ======
Post withdrawn at a reset           error       188,076     5 s
Post held through a reset           pass        172,048     9 s
Post held, four resets              pass        217,172     14 s
==================================  ==========  ==========  ======

The bench carries the sequence as case 1 of run ``test=models``, with every post held through its reset.
