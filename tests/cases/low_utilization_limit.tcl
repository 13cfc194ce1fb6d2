set max_utilization 0.50
