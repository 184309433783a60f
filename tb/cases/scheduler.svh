// Scheduler credit grants and copy reports
