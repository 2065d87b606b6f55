Worst paths at release 1.0.1
============================

These notes say what the worst paths of release 1.0.1 are in the design, and
what we would change first for a faster grade. The slacks are those of the
generated page Worst paths of a sign-off run, written from the release-1.0.1
``make signoff`` run from a clean checkout of ef3eaf0 (run release_1_0_1). The
figures here are kept to the few that name a path, and should be read against
the page. The paths are the same kinds as at release 1.0, where the lane's port
path stood at +34.0 ps, the top's at +28.8 ps and the flat one at +29.3 ps.

One step applies to every path below and is not repeated. The register paths
are built mostly of RVT cells, and SLVT stands at 0.4% of instances against its
35% bound, so faster cells come first. Hold does not depend on the period, but
the hold buffers on setup paths take a larger share of a shorter one.

Lane: ``rsp_ready`` into the response buffer
--------------------------------------------

The lane's worst setup endpoint is at +43.8 ps in func at SS (Worst paths of
a sign-off run, Summary). It
runs from the ``rsp_ready`` pin through ``pop``, ``output_load`` and
``fifo_write`` of ``ice_lane_out`` into the enable of a clock gate that
synthesis put in front of the response FIFO (``u_out.clockgate$_30``). The
other four endpoints are further gates and registers of the same FIFO, all
behind the same ``output_load``.

* The lane spends only about 95 ps between the pin and the gate. The slack is
  set by the 650 ps that the top keeps for ``rsp_ready`` (plan, The lane
  boundary) and by the 52 ps setup time of the gate enable.
* For a faster grade we would take the top's bank grant into a register, so
  that ``rsp_ready`` comes from a flop and the lane gets the 500 ps of every
  other port in place of 350 ps. That also breaks the loop from one lane's
  ``rsp_valid`` to every lane's ``rsp_ready``, at the cost of a cycle of
  response latency.

Top and flat: ``m_axis_tready`` into the egress output register
---------------------------------------------------------------

The top's worst setup endpoint is at +20.3 ps, and the flat run's at +28.7 ps
(Summary). Both run from ``m_axis_tready`` through ``out_load`` and ``pop`` of
``ice_egress`` into the data input of the 128-bit ``out_data`` register
(bit 50). The
select fans out through three buffers (fanout 8, 8 and 14), and hold repair
left two buffers of about 75 ps in the path. The flat path counts its
input delay from a mean arrival that includes the lanes' registers, so it names
a lane register as reference (Worst functional setup paths in full).

* For a faster grade we would register ``m_axis_tready`` and load
  ``out_data`` from the registered ready. The egress buffer then needs a fourth
  entry, and the read issue must count the beat that the registered ready
  lets through after the port drops it.

Top register to register: a lane response into the reorder data SRAM
---------------------------------------------------------------------

The top's worst register-to-register setup path is at +53.2 ps (Summary). It
runs from ``u_lane1/rsp_valid``, as the lane's timing view gives it, through
the bank 0 arbiter's grant and the write select of the reorder data SRAM into
``wd_in``. All five of the worst endpoints are bits of the write of lane 1
or lane 3 into a reorder data SRAM. Much of each path is hold buffers in front
of the SRAM, which asks for 50 ps of hold on every input at every corner. At
release 1.0 the path stood at +38.2 ps.

* For a faster grade we would register the granted response (data, reorder
  index and grant) in the top and write the SRAM a cycle later. The hold
  buffers would then sit on a short register-to-SRAM path. This goes together
  with the registered grant of the lane path above.

Lane register to register: the round units
------------------------------------------

The lane's worst register-to-register setup path is at +45.9 ps (Summary), and
all five of the worst are the round units. They run from ``middle_q`` of unit
1, after the GF(2^4) inversion, through the rest of SubBytes, ShiftRows,
MixColumns and AddRoundKey, and the loop's entry select into ``state_q`` of
unit 0. At release 1.0 the queue's issue choice came first, at +37.9 ps, from
a slot bit of queue entry 5 through the ready and oldest-ready grant of the
eight entries into ``first_block`` of the first entry stage.

* The round units should stay at two stages. A third stage in each unit makes
  the loop six stages long, so an AES-256 block takes 42 cycles in the loop,
  far past the CBC-MAC bound of 32 cycles (plan, Round units). They can only
  gain from faster cells.
* For the issue path we would first give the slot bits a stronger or
  duplicated flop, then compute the waiting bits a cycle ahead from the stage
  status registers, so that the issue cycle holds only the grant and the
  select.

Hold
----

The worst hold endpoints are at +9.4 ps in the lane, +10.3 ps at the top and
+8.7 ps flat, all at FF (Summary). Each is the scan input of a flop fed by its
chain neighbour, a short hop that hold repair pads just past zero.

What was not covered
--------------------

* Sign-off's top report lists five paths for each path group. Our session is
  therefore compared with sign-off's worst path over all groups.
* Our session gives +43.88 ps at the lane where sign-off gives +43.8 ps, and
  +20.53 ps at the top where sign-off gives +20.3 ps. It takes a little less
  from the driving cell at the ``clk`` port on both edges, and may pick another
  reference register for the port budgets.
* The top's register paths take the lanes by their timing views. The page
  lists no register-to-register paths of the flat run. The flat check's
  boundary reports hold those.
