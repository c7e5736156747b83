liveness "every QP drains once the application stops"
  quiet & continuation_count = 0 & (qp_state != OPEN | base = next_psn) & !timer_pending;
