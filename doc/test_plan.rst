Test plan
=========

Every output of the image is checked against the reference model bit for bit. The model is tested
on its own first, then each RTL unit against the model, then the whole image in the top-level
testbench with bit-level links, an SDRAM model and an RGMII PHY model. The state of each entry is
given in the README's status section.

Reference model
---------------

Unit tests run in ``make test``. They cover the table values and hand-computed votes, the peak and
tie rules, the windows, the stage-occupancy cases of the stages chapter, the Huffman rebuild with
a histogram that lacks symbols, encode and decode round trips, table switches and repeats, the
decoder's recovery after a lost table switch, the host-region commit rule, the fragment merge,
and the record and datagram formats.

The rate runs, the decoder check over a million clusters and the selection check over a million
clusters are make targets, each recorded in ``runs/``.

Protocol models
---------------

``make model`` runs the two Murphi models of the protocol models chapter. Each counterexample that
they found for an earlier rule is listed there and is also a top-level case below.

Unit testbenches
----------------

Each unit testbench is written from the specification and drives the unit with the model's vectors.

* Vote engine: every vote of a model event, the accumulator page read back through the scan port
  and compared with the model, and an assertion at every bank that no read-modify-write hazard
  occurs. Reset in mid-vote, then both pages clean.
* Link receiver: the front-end link model with drifting clocks, lane skew, stalls, code errors,
  CRC errors, link loss and relock, events of 1, 1,024 and 1,025 clusters.
* Event builder and SDRAM controller: fragments in and out of order, missing and late fragments,
  core reset in mid-record, ring near full.

Top-level testbench
-------------------

Four bit-level links on drifting clocks, short frames with stalls and errors, every datagram
compared with the model. Named cases:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Check
   * - core reset in mid-record
     - The host-side parser resynchronizes at the next record, and every later record matches the model.
   * - core reset in mid-vote
     - Events after the reset match a model run without it.
   * - lost table switch
     - The PHY model drops the datagram with a table switch. Every assigned cluster is restored again
       from the next repeat.
   * - rare residual after a switch
     - A residual absent from the histogram window is coded after the switch.
   * - mismatched event numbers
     - Links send different event numbers. Records follow the merge rule of the event builder chapter.
   * - control reset with busy
     - A control reset alone in mid-traffic keeps every busy output asserted until the domain is back.
   * - each domain reset alone
     - Link, core, memory, receive and control resets in mid-traffic and during a register access,
       each followed by an access in the first cycle after the reset ends.
   * - retry after control reset
     - The reply shows the changed boot counter and the command is executed once.
   * - two host sessions
     - Two host programs that both start at sequence 1 both have their writes executed.
   * - region commits
     - Commits during traffic with quadrants at different events match the model. A late commit and a
       shadow write during a pending commit are refused and flagged.
   * - busy held back
     - Quadrant 3 overflows to raw while quadrant 0 is busy with large events. No healthy quadrant is
       declared missing.
   * - small events then a large one
     - Five 10-cluster events and one of 1,024 back to back at 10 M/s. No word is lost.
   * - link loss after a trailer
     - The complete fragment of the last event is delivered. Only later events mark the quadrant missing.
   * - busy during a large event
     - Busy raised during a 1,024-cluster event. No cluster is lost.

Release runs
------------

Outside CI, each a make target: full-length Verilator runs at the stated rates including the
sequence of 1,024, 1 and 100 clusters, place and route of both variants on the committed seed and
three others, the floorplan capacity check, line coverage of at least 90 %, the smoke test on the
synthesized netlist, and a four-state run in Icarus with no unknown control output after reset.
