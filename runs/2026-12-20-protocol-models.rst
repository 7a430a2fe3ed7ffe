Protocol models
===============

``make model`` ran both Murphi models (four threads, C compiled with -O2
-mcx16, a five-minute limit each) on the protocol as first written.

================  ===========  ======  =======
Model             States       Time    Result
================  ===========  ======  =======
messages          8,047,048    89 s    pass, after the four fixes below
bank_pipeline     433,536      81 s    pass, no fault found
================  ===========  ======  =======

The message model found four sequences that broke the protocol:

- CE1: a core reset between the lane's rate flip and the PHY's acknowledgement
  let the link come back at the old rate.
- CE2: a lane reset inside a read burst left the half-burst pairing off by one,
  so every later line was torn.
- CE3: a rate switch just after a core reset flipped the rate while stale reads
  still arrived.
- CE4: the link could rise while a write sent under old credits was still in the
  top's port register, so the FIFO would have had to hold seven writes.

Each fix went into the lane RTL (link-up only at the acknowledged rate, pairing
within runs of valid cycles, the flip only after the quiet window, poisoning of
tags that arrive while the link is down) and the specification, section
Protocol models. Throwaway lane runs of each case failed on the RTL before the
fix and passed after it; the bench carries them as directed scenarios. Six
weakened copies of the models (an early link, no pairing restart, a flip
without the window, a read issued at a full buffer, a two-line buffer, no write
priority) each failed with the invariant named in ``model/README.rst``.
