Held-frame drain in the workload run
====================================

The first full bench run of the workload printed ``FIGURE pixels_per_cycle
4.0000`` but ``FIGURE points_per_cycle 0.9922``, below the specification's
1.0. The bench named the gaps: 16 cycles without a point, in pairs at 4, 5,
8, 9, 12, 13, 16 and 17 cycles after ``m_pt_tready`` was released.

Cause. The triangulation pipeline moved all 31 stages on one advance enable,
set whenever the output buffer had room. During line frame 3 the queue
delivers an entry only every few cycles, so most stages held no entry when
the output stalled at the start of the held frame. The stall froze those
holes, and each came out as a cycle without a point after the release,
before the queued backlog reached the output.

Fix. The pipeline now advances only when a new entry comes in (and the
buffer has room), so it stays packed while the queue keeps up. Entries
left inside when the queue runs dry are flushed after a frame's last entry,
or after 24 cycles without input, and only while the output moves, so a held
output never freezes the holes of a flush. A first version of the flush
waited the 24 cycles at every frame end too, which cost 24 cycles at the
end of the drain (0.9885). Taking the frame's last entry as the flush signal
left two cycles of register lag at the end (0.9990). The final version looks
at the entry going into stage 0 in the same cycle.

.. list-table::
   :header-rows: 1

   * - Version
     - pixels_per_cycle
     - points_per_cycle
     - Cycles without a point in the window
   * - advance on room only
     - 4.0000
     - 0.9922
     - 16
   * - advance on input, flush after 24 idle cycles
     - 4.0000
     - 0.9885
     - 24, at the end
   * - flush on the newest entry's last flag, registered
     - 4.0000
     - 0.9990
     - 2, at the end
   * - flush on the entry going into stage 0
     - 4.0000
     - 1.0000
     - 0

All twelve bench runs pass on the final version, with every point beat
equal to the reference model's. Not checked: a consumer that holds
``m_pt_tready`` low while ``m_pt_tvalid`` is low. Such a consumer lets a
flush run, and a stall right after it can still freeze a few holes.
